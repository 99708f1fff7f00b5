module usid_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  locator_block,
  input  logic         head_ready,
  input  logic         head_empty_policy,
  input  logic [639:0] head_data,
  output logic         pop,
  output logic         root_lookup,
  output logic [7:0]   root_address,
  // leaf bits 12:8 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  root_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         node_lookup,
  output logic [7:0]   node_address,
  input  logic [127:0] node_data,
  input  logic         room,
  output logic         finish,
  output logic         finish_lookup,
  output logic [7:0]   finish_index,
  output logic [3:0]   finish_drop,
  output logic [4:0]   finish_steps,
  output logic [639:0] finish_header
);

  localparam logic [3:0] NO_SID = 4'd1;
  localparam logic [3:0] END_OF_PATH = 4'd2;
  localparam logic [3:0] NO_ENTRY = 4'd3;
  localparam logic [3:0] EMPTY_POLICY = 4'd4;

  logic         busy_q;
  logic         cycle2_q;
  logic         cycle3_q;
  logic         cycle4_q;
  logic         again_q;
  logic         ended_q;
  logic         load;
  logic         step_start;

  logic         carrier_clk;
  logic         entry_clk;
  logic [127:0] carrier_q;
  logic [7:0]   segments_left_q;
  logic [383:0] entries_q;
  logic [119:0] fixed_q;
  logic         empty_policy_q;
  logic [4:0]   steps_q;
  logic [127:0] carrier_d;
  logic [7:0]   segments_left_d;

  logic [127:0] next_carrier;
  logic [7:0]   next_segments_left;
  logic         shift_empties;
  logic         last_segment;
  logic [2:0]   advance_entry;

  logic         root_node_q;
  logic [2:0]   root_number_q;
  logic [10:0]  root_leaf_q;
  logic         match_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  node_leaf;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]  leaf;
  logic         leaf_valid;
  logic         leaf_shift;
  logic         leaf_final;

  logic         decide_shift;
  logic [2:0]   decide_advance;
  logic         decide_again;
  logic         decide_lookup;
  logic [7:0]   decide_index;
  logic [3:0]   decide_drop;
  logic         shift_q;
  logic [2:0]   advance_q;
  logic         lookup_q;
  logic [7:0]   index_q;
  logic [3:0]   drop_q;

  // step sequence
  // the next header's first cycle overlaps the function read of the one that ended
  assign finish = ended_q & room;
  assign load = head_ready & (!busy_q | finish);
  assign step_start = again_q | load;
  assign pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      cycle2_q <= 1'b0;
      cycle3_q <= 1'b0;
      cycle4_q <= 1'b0;
      again_q <= 1'b0;
      ended_q <= 1'b0;
    end
    else begin
      busy_q <= load | (busy_q & !finish);
      cycle2_q <= step_start;
      cycle3_q <= cycle2_q;
      cycle4_q <= cycle3_q;
      again_q <= cycle4_q & decide_again;
      ended_q <= (cycle4_q & !decide_again) | (ended_q & !room);
    end
  end

  // cycle 1: shift, advance or load, and root address
  container_advance u_advance (
    .carrier            (carrier_q),
    .entries            (entries_q),
    .segments_left      (segments_left_q),
    .shift              (shift_q),
    .advance            (advance_q),
    .next_carrier       (next_carrier),
    .next_segments_left (next_segments_left),
    .shift_empties      (shift_empties),
    .last_segment       (last_segment),
    .advance_entry      (advance_entry)
  );

  assign carrier_d = load ? head_data[127:0] : next_carrier;
  assign segments_left_d = load ? head_data[551:544] : next_segments_left;
  assign root_lookup = step_start;
  assign root_address = carrier_d[95:88];

  clock_gate u_carrier_gate (
    .clk       (clk),
    .enable    (step_start),
    .scan_en   (scan_en),
    .gated_clk (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    carrier_q <= carrier_d;
    segments_left_q <= segments_left_d;
  end

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entries_q <= head_data[511:128];
    fixed_q <= {head_data[639:552], head_data[543:512]};
    empty_policy_q <= head_empty_policy;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      steps_q <= {4'd0, !head_empty_policy};
    end
    else if (again_q) begin
      steps_q <= steps_q + 5'd1;
    end
  end

  // cycle 2: root word and block compare
  always_ff @(posedge clk) begin
    if (cycle2_q) begin
      root_node_q <= root_data[19];
      root_number_q <= root_data[18:16];
      root_leaf_q <= {root_data[15:13], root_data[7:0]};
      match_q <= carrier_q[127:96] == locator_block;
    end
  end

  // cycle 3: node read
  assign node_lookup = cycle3_q & root_node_q & match_q & !empty_policy_q;
  assign node_address = {root_number_q, carrier_q[87:83]};

  // cycle 4: leaf and next step
  assign node_leaf = node_data[{carrier_q[82:80], 4'd0} +: 16];
  assign leaf = root_node_q ? {node_leaf[15:13], node_leaf[7:0]} : root_leaf_q;
  assign leaf_valid = leaf[10];
  assign leaf_shift = leaf[9];
  assign leaf_final = leaf[8];

  always_comb begin
    decide_shift = 1'b0;
    decide_advance = 3'b000;
    decide_again = 1'b0;
    decide_lookup = 1'b0;
    decide_index = leaf[7:0];
    decide_drop = 4'd0;
    if (empty_policy_q) begin
      decide_drop = EMPTY_POLICY;
    end
    else if (!match_q) begin
      decide_lookup = 1'b1;
      decide_index = 8'd0;
    end
    else if (!leaf_valid || !(leaf_shift || leaf_final)) begin
      decide_drop = NO_SID;
    end
    else if (!leaf_shift) begin
      decide_lookup = 1'b1;
    end
    else if (!shift_empties) begin
      decide_shift = 1'b1;
      decide_again = !leaf_final;
      decide_lookup = leaf_final;
    end
    else if (advance_entry != 3'b000) begin
      decide_advance = advance_entry;
      decide_again = !leaf_final;
      decide_lookup = leaf_final;
    end
    else begin
      decide_shift = 1'b1;
      decide_drop = last_segment ? END_OF_PATH : NO_ENTRY;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle4_q) begin
      shift_q <= decide_shift;
      advance_q <= decide_advance;
      lookup_q <= decide_lookup;
      index_q <= decide_index;
      drop_q <= decide_drop;
    end
  end

  // header as it leaves the loop
  assign finish_lookup = lookup_q;
  assign finish_index = index_q;
  assign finish_drop = drop_q;
  assign finish_steps = steps_q;
  assign finish_header = {fixed_q[119:32], next_segments_left, fixed_q[31:0], entries_q, next_carrier};

endmodule
