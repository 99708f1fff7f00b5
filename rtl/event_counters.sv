module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accepted,
  input  logic        delivered,
  input  logic        delivered_drop,
  input  logic [4:0]  delivered_steps,
  input  logic [1:0]  select,
  output logic [63:0] count,
  output logic        settled
);

  logic [3:0][4:0]  increment;
  logic [3:0][15:0] low_q;
  logic [3:0][47:0] high_q;
  logic [3:0]       carry_q;

  assign increment[0] = {4'd0, accepted};
  assign increment[1] = {4'd0, delivered};
  assign increment[2] = {4'd0, delivered_drop};
  assign increment[3] = delivered_steps;

  // the carry out of the low 16 bits is added to the high part one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      carry_q <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        {carry_q[index], low_q[index]} <= {1'b0, low_q[index]} + {12'd0, increment[index]};
        high_q[index] <= high_q[index] + {47'd0, carry_q[index]};
      end
    end
  end

  // the two parts agree only while no carry is pending
  assign count = {high_q[select], low_q[select]};
  assign settled = !carry_q[select];

endmodule
