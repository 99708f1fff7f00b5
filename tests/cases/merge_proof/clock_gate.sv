module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // the proof turns each gated register into one with a load enable taken from this net
  (* keep *)
  logic load_enable;

  assign load_enable = enable | scan_en;
  assign gated_clk = clk & load_enable;

endmodule
