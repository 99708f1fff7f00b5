module lane_dispatch #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             head_valid,
  input  logic [127:0]     head_address,
  input  logic [19:0]      head_flow_label,
  output logic             pop,
  output logic [LANES-1:0] hdr_valid,
  input  logic [LANES-1:0] hdr_credit
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [15:0]             hash;
  logic [LANE_BITS-1:0]    lane;
  logic [LANES-1:0][2:0]   credits_q;
  logic [LANES-1:0]        has_credit_q;
  logic [LANES-1:0][2:0]   credits_next;

  // flow hash
  assign hash = head_address[15:0] ^ head_address[31:16] ^ head_address[47:32] ^ head_address[63:48]
              ^ head_address[79:64] ^ head_address[95:80] ^ head_address[111:96] ^ head_address[127:112]
              ^ head_flow_label[15:0] ^ {12'd0, head_flow_label[19:16]};

  assign lane = LANE_BITS'((32'(hash) * 32'(LANES)) >> 16);

  // head of line goes only to its own lane, and only with a credit
  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      hdr_valid[index] = head_valid & (lane == LANE_BITS'(index)) & has_credit_q[index];
    end
  end

  assign pop = |hdr_valid;

  // credits, four queue entries per lane
  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      credits_next[index] = credits_q[index] - {2'b0, hdr_valid[index]} + {2'b0, hdr_credit[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= {LANES{3'd4}};
      has_credit_q <= {LANES{1'b1}};
    end else begin
      credits_q <= credits_next;
      for (int index = 0; index < LANES; index++) begin
        has_credit_q[index] <= credits_next[index] != 3'd0;
      end
    end
  end

endmodule
