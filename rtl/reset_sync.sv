module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_async,
  output logic rst_n_sync
);

  logic [1:0] hold;
  logic [1:0] retime;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 2'b00;
    end else begin
      hold <= {hold[0], 1'b1};
    end
  end

  assign rst_n_async = test_mode ? rst_n : hold[1];

  // rst_n_async falls without a clock, so retime[0] may sample it in its setup window.
  // retime[1] is the only output used by synchronous logic, so both of its edges are timed.
  always_ff @(posedge clk) begin
    retime <= {retime[0], rst_n_async};
  end

  assign rst_n_sync = retime[1];

endmodule
