module lane_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_table,
  input  logic [7:0]   cfg_addr,
  input  logic [1:0]   cfg_word,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [63:0]  cfg_rdata,
  output logic [31:0]  locator_block,
  input  logic         root_lookup,
  input  logic [7:0]   root_lookup_address,
  input  logic         node_lookup,
  input  logic [7:0]   node_lookup_address,
  input  logic         function_lookup,
  input  logic [7:0]   function_lookup_address,
  input  logic         policy_lookup,
  input  logic [5:0]   policy_lookup_address,
  output logic         root_enable,
  output logic         root_write,
  output logic [7:0]   root_address,
  output logic [63:0]  root_write_data,
  input  logic [63:0]  root_read_data,
  output logic         node_enable,
  output logic         node_write,
  output logic [7:0]   node_address,
  output logic [127:0] node_write_data,
  input  logic [127:0] node_read_data,
  output logic         function_enable,
  output logic         function_write,
  output logic [7:0]   function_address,
  output logic [63:0]  function_write_data,
  input  logic [63:0]  function_read_data,
  output logic         policy_enable,
  output logic         policy_write,
  output logic [5:0]   policy_address,
  output logic [255:0] policy_write_data,
  input  logic [255:0] policy_read_data
);

  localparam logic [2:0] ROOT = 3'd0;
  localparam logic [2:0] NODE = 3'd1;
  localparam logic [2:0] FUNCTION = 3'd2;
  localparam logic [2:0] POLICY = 3'd3;
  localparam logic [2:0] REGISTERS = 3'd4;

  logic        command_clk;
  logic        write_q;
  logic [2:0]  table_q;
  logic [7:0]  address_q;
  logic [1:0]  part_q;
  logic [63:0] data_q;
  logic        pending_q;
  logic        reading_q;
  logic        blocked;
  logic        go;
  logic        last_part;
  logic        row_part;
  logic        uses_port;
  logic        register_access;
  logic [2:0]  row_enable;
  logic [2:0]  row_clk;
  logic [2:0][63:0] row_word;
  logic [63:0] read_part;

  // command register
  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_q <= cfg_write;
    table_q <= cfg_table;
    address_q <= cfg_addr;
    part_q <= cfg_word;
    data_q <= cfg_wdata;
  end

  // port arbitration
  // a lookup always wins its port and the command takes the next free cycle.
  // register accesses and the parts before a word's last one need no sram port,
  // so they never wait and never depend on the header port's policy lookup
  assign last_part = (table_q == NODE && part_q == 2'd1) || (table_q == POLICY && part_q == 2'd3);
  assign row_part = write_q & !last_part & (table_q == NODE || table_q == POLICY);
  assign uses_port = table_q != REGISTERS & !row_part;

  always_comb begin
    case (table_q)
      ROOT: blocked = root_lookup;
      NODE: blocked = node_lookup;
      FUNCTION: blocked = function_lookup;
      POLICY: blocked = policy_lookup;
      default: blocked = 1'b0;
    endcase
  end

  assign go = pending_q & !(uses_port & blocked);
  assign register_access = pending_q & table_q == REGISTERS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      reading_q <= 1'b0;
      cfg_done <= 1'b0;
    end
    else begin
      pending_q <= cfg_valid | (pending_q & uses_port & blocked);
      reading_q <= go & !write_q & uses_port;
      cfg_done <= reading_q | (go & (write_q | table_q == REGISTERS));
    end
  end

  // read data, zero outside the answer cycle
  always_comb begin
    case (table_q)
      ROOT: read_part = root_read_data;
      NODE: read_part = part_q[0] ? node_read_data[127:64] : node_read_data[63:0];
      FUNCTION: read_part = function_read_data;
      default: read_part = policy_read_data[{part_q, 6'd0} +: 64];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 64'd0;
    end
    else if (reading_q) begin
      cfg_rdata <= read_part;
    end
    else if (register_access && !write_q) begin
      cfg_rdata <= {32'd0, locator_block};
    end
    else begin
      cfg_rdata <= 64'd0;
    end
  end

  // row buffer, parts before the last of a node or policy word
  for (genvar part = 0; part < 3; part++) begin : g_row
    logic [63:0] row_q;

    assign row_enable[part] = pending_q & row_part & part_q == 2'(part);

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_enable[part]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[part])
    );

    always_ff @(posedge row_clk[part]) begin
      row_q <= data_q;
    end

    assign row_word[part] = row_q;
  end

  // locator block
  always_ff @(posedge clk) begin
    if (register_access && write_q) begin
      locator_block <= data_q[31:0];
    end
  end

  // sram ports
  assign root_enable = root_lookup | (pending_q & table_q == ROOT);
  assign root_write = !root_lookup & write_q;
  assign root_address = root_lookup ? root_lookup_address : address_q;
  assign root_write_data = data_q;

  assign node_enable = node_lookup | (pending_q & table_q == NODE & uses_port);
  assign node_write = !node_lookup & write_q;
  assign node_address = node_lookup ? node_lookup_address : address_q;
  assign node_write_data = {data_q, row_word[0]};

  assign function_enable = function_lookup | (pending_q & table_q == FUNCTION);
  assign function_write = !function_lookup & write_q;
  assign function_address = function_lookup ? function_lookup_address : address_q;
  assign function_write_data = data_q;

  assign policy_enable = policy_lookup | (pending_q & table_q == POLICY & uses_port);
  assign policy_write = !policy_lookup & write_q;
  assign policy_address = policy_lookup ? policy_lookup_address : address_q[5:0];
  assign policy_write_data = {data_q, row_word[2], row_word[1], row_word[0]};

endmodule
