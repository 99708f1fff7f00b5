module flop_pair (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk;
  wire d;
  wire q;
  wire mid;

  DFFHQNx1_ASAP7_75t_L first (
    .CLK(clk),
    .D(d),
    .QN(mid)
  );
  DFFHQx4_ASAP7_75t_L second (
    .CLK(clk),
    .D(mid),
    .Q(q)
  );
endmodule
