module lane_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hdr_valid,
  input  logic [639:0] hdr_data,
  output logic         hdr_credit,
  input  logic         packed_nonempty,
  input  logic [511:0] packed_entries,
  input  logic [7:0]   packed_segments_left,
  output logic         head_ready,
  output logic         head_empty_policy,
  output logic [639:0] head_data,
  input  logic         pop
);

  logic [3:0]   valid_q;
  logic [3:0]   packing_q;
  logic [3:0]   empty_policy_q;
  logic [3:0]   write_slot_q;
  logic [3:0]   read_slot_q;
  logic [3:0]   write_now;
  logic [3:0]   slot_open;
  logic [3:0]   carrier_enable;
  logic [3:0][519:0] carrier_word;
  logic [3:0][119:0] fixed_word;
  logic [519:0] head_carrier;
  logic [119:0] head_fixed;

  assign write_now = {4{hdr_valid}} & write_slot_q;

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'b0000;
      packing_q <= 4'b0000;
      write_slot_q <= 4'b0001;
      read_slot_q <= 4'b0001;
      hdr_credit <= 1'b0;
    end
    else begin
      valid_q <= (valid_q & ~({4{pop}} & read_slot_q)) | write_now;
      packing_q <= {4{hdr_data[552]}} & write_now;
      if (hdr_valid) begin
        write_slot_q <= {write_slot_q[2:0], write_slot_q[3]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[2:0], read_slot_q[3]};
      end
      hdr_credit <= pop;
    end
  end

  // entries
  // a headend header is written as it arrives and overwritten by its packed containers one cycle later.
  // the free slot that the next header goes to is clocked every cycle, so that no gate enable depends on
  // the hdr_valid port, which has only the lane's share of the cycle. its content counts once valid_q is set.
  // each gate drives one small branch of 60 or 65 registers.
  assign slot_open = write_slot_q & ~valid_q;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [519:0] carrier_d;
    logic [119:0] fixed_d;
    logic [519:0] carrier_q;
    logic [119:0] fixed_q;

    assign carrier_enable[slot] = slot_open[slot] | (packing_q[slot] & packed_nonempty);

    always_comb begin
      if (packing_q[slot]) begin
        carrier_d = {packed_segments_left, packed_entries};
      end
      else begin
        carrier_d = {hdr_data[551:544], hdr_data[511:0]};
      end
    end

    assign fixed_d = {hdr_data[639:552], hdr_data[543:512]};

    for (genvar group = 0; group < 8; group++) begin : g_carrier
      logic group_clk;

      clock_gate u_carrier_gate (
        .clk       (clk),
        .enable    (carrier_enable[slot]),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        carrier_q[group * 65 +: 65] <= carrier_d[group * 65 +: 65];
      end
    end

    for (genvar group = 0; group < 2; group++) begin : g_fixed
      logic group_clk;

      clock_gate u_fixed_gate (
        .clk       (clk),
        .enable    (slot_open[slot]),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        fixed_q[group * 60 +: 60] <= fixed_d[group * 60 +: 60];
      end
    end

    assign carrier_word[slot] = {520{read_slot_q[slot]}} & carrier_q;
    assign fixed_word[slot] = {120{read_slot_q[slot]}} & fixed_q;
  end

  // a policy with no usid ends its header without a loop step
  always_ff @(posedge clk) begin
    empty_policy_q <= (empty_policy_q & ~write_now & ~packing_q) | (packing_q & {4{!packed_nonempty}});
  end

  // head of the queue
  always_comb begin
    head_ready = 1'b0;
    head_empty_policy = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      head_ready = head_ready | (read_slot_q[slot] & valid_q[slot] & !packing_q[slot]);
      head_empty_policy = head_empty_policy | (read_slot_q[slot] & empty_policy_q[slot]);
    end
  end

  assign head_carrier = carrier_word[0] | carrier_word[1] | carrier_word[2] | carrier_word[3];
  assign head_fixed = fixed_word[0] | fixed_word[1] | fixed_word[2] | fixed_word[3];
  assign head_data = {head_fixed[119:32], head_carrier[519:512], head_fixed[31:0], head_carrier[511:0]};

endmodule
