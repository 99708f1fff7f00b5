module apb_regs #(
  parameter int LANES = 8
) (
  input  logic        apb_pclk,
  input  logic        rst_n,
  input  logic        rst_n_async,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // byte address, bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_ready,
  output logic        req,
  input  logic        ack,
  input  logic        result_error,
  input  logic [63:0] result_data,
  output logic        cmd_write,
  output logic [2:0]  cmd_table,
  output logic [7:0]  cmd_addr,
  output logic [1:0]  cmd_part,
  output logic [2:0]  cmd_lane,
  output logic [63:0] cmd_wdata
);

  localparam logic [9:0] ID_WORD       = 10'h000;
  localparam logic [9:0] STATUS_WORD   = 10'h001;
  localparam logic [9:0] LANES_WORD    = 10'h002;
  localparam logic [9:0] CMD_ADDR_WORD = 10'h004;
  localparam logic [9:0] WDATA_LO_WORD = 10'h005;
  localparam logic [9:0] WDATA_HI_WORD = 10'h006;
  localparam logic [9:0] CMD_WORD      = 10'h007;
  localparam logic [9:0] RDATA_LO_WORD = 10'h008;
  localparam logic [9:0] RDATA_HI_WORD = 10'h009;

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT_ACK
  } state_t;

  state_t      state;
  logic        core_up;
  logic        ack_seen;
  logic        start;
  logic [9:0]  word;
  logic [7:0]  address_q;
  logic [2:0]  table_q;
  logic [1:0]  part_q;
  logic [2:0]  lane_q;
  logic [63:0] wdata_q;
  logic [63:0] rdata_q;
  logic        failed_q;
  logic        req_q;
  logic        command_read_q;
  logic [31:0] read_value;
  logic        read_error;
  logic        write_error;
  logic        out_of_range;
  logic        launch;
  logic        stage_clk;
  logic        rdata_load;
  logic        rdata_clk;
  logic        pready_q;

  // crossings from clk
  sync_2ff u_core_sync (
    .clk (apb_pclk),
    .d   (core_ready),
    .q   (core_up)
  );

  sync_2ff u_ack_sync (
    .clk (apb_pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // an access is taken in its setup phase, or in its access phase if it began during reset
  assign start = apb_psel & !pready_q & (state == IDLE);
  assign word = apb_paddr[11:2];

  // register map
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (word)
      ID_WORD:       read_value = 32'h5349_4401;
      STATUS_WORD:   read_value = {30'd0, state != IDLE, failed_q};
      LANES_WORD:    read_value = 32'(LANES);
      CMD_ADDR_WORD: read_value = {13'd0, lane_q, 2'd0, part_q, 1'b0, table_q, address_q};
      WDATA_LO_WORD: read_value = wdata_q[31:0];
      WDATA_HI_WORD: read_value = wdata_q[63:32];
      CMD_WORD:      read_value = 32'd0;
      RDATA_LO_WORD: read_value = rdata_q[31:0];
      RDATA_HI_WORD: read_value = rdata_q[63:32];
      default:       read_error = 1'b1;
    endcase
  end

  assign write_error = !((word == CMD_ADDR_WORD) | (word == WDATA_LO_WORD) | (word == WDATA_HI_WORD) | (word == CMD_WORD));

  // table, address and part against the table, counters read only, read lane
  always_comb begin
    case (table_q)
      3'd0:    out_of_range = part_q != 2'd0;
      3'd1:    out_of_range = part_q[1];
      3'd2:    out_of_range = part_q != 2'd0;
      3'd3:    out_of_range = address_q[7:6] != 2'd0;
      3'd4:    out_of_range = (address_q != 8'd0) | (part_q != 2'd0);
      3'd5:    out_of_range = (address_q[7:2] != 6'd0) | (part_q != 2'd0) | apb_pwdata[0];
      default: out_of_range = 1'b1;
    endcase
    if (!apb_pwdata[0] && ({1'b0, lane_q} >= 4'(LANES))) begin
      out_of_range = 1'b1;
    end
  end

  assign launch = start & core_up & apb_pwrite & (word == CMD_WORD) & !out_of_range;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      address_q <= 8'd0;
      table_q <= 3'd0;
      part_q <= 2'd0;
      lane_q <= 3'd0;
      wdata_q <= 64'd0;
      failed_q <= 1'b0;
      command_read_q <= 1'b0;
    end else begin
      // the response holds until the access phase ends
      if (!apb_psel || apb_penable) begin
        pready_q <= 1'b0;
        apb_pslverr <= 1'b0;
        apb_prdata <= 32'd0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            if (!core_up) begin
              pready_q <= 1'b1;
              apb_pslverr <= 1'b1;
              if (apb_pwrite && (word == CMD_WORD)) begin
                failed_q <= 1'b1;
              end
            end else if (!apb_pwrite) begin
              pready_q <= 1'b1;
              apb_pslverr <= read_error;
              apb_prdata <= read_value;
            end else if (write_error) begin
              pready_q <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (word == CMD_WORD) begin
              if (out_of_range) begin
                pready_q <= 1'b1;
                apb_pslverr <= 1'b1;
                failed_q <= 1'b1;
              end else begin
                command_read_q <= !apb_pwdata[0];
                state <= LAUNCH;
              end
            end else begin
              pready_q <= 1'b1;
              case (word)
                CMD_ADDR_WORD: begin
                  address_q <= apb_pwdata[7:0];
                  table_q <= apb_pwdata[10:8];
                  part_q <= apb_pwdata[13:12];
                  lane_q <= apb_pwdata[18:16];
                end
                WDATA_LO_WORD: wdata_q[31:0] <= apb_pwdata;
                WDATA_HI_WORD: wdata_q[63:32] <= apb_pwdata;
                default: begin
                end
              endcase
            end
          end
        end
        // the staged fields settle for a cycle before req rises. after an APB reset the
        // bridge may still hold ack from a command whose outcome is lost, so req waits for it to fall.
        LAUNCH: begin
          if (!core_up) begin
            pready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            failed_q <= 1'b1;
            state <= IDLE;
          end else if (!ack_seen) begin
            req_q <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (!core_up) begin
            pready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            failed_q <= 1'b1;
            req_q <= 1'b0;
            state <= IDLE;
          end else if (ack_seen) begin
            pready_q <= 1'b1;
            apb_pslverr <= result_error;
            failed_q <= result_error;
            req_q <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign apb_pready = pready_q & rst_n_async;

  // rst_n_async falls with apb_presetn, without a clock edge, and rst_n one or two edges later,
  // so an access taken on those edges still raises req_q. Masking req with rst_n_async keeps every
  // request raised at or after the fall of apb_presetn from the bridge, whatever the delays of the
  // two reset paths into clk. An APB reset of the rated length clears req_q before rst_n_async
  // rises again.
  assign req = req_q & rst_n_async;

  // staged command, no reset so that an APB reset cannot change it under the clk side
  clock_gate u_stage_gate (
    .clk         (apb_pclk),
    .enable      (launch),
    .scan_en     (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    cmd_write <= apb_pwdata[0];
    cmd_table <= table_q;
    cmd_addr <= address_q;
    cmd_part <= part_q;
    cmd_lane <= lane_q;
    cmd_wdata <= wdata_q;
  end

  // read result
  assign rdata_load = (state == WAIT_ACK) & core_up & ack_seen & command_read_q & !result_error;

  clock_gate u_rdata_gate (
    .clk         (apb_pclk),
    .enable      (rdata_load | !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata_q <= 64'd0;
    end else begin
      rdata_q <= result_data;
    end
  end

endmodule
