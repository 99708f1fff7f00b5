module lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [688:0] push_data,
  input  logic         res_ack,
  output logic         res_valid,
  output logic [688:0] res_data,
  output logic         room
);

  logic         ack_q;
  logic         pop;
  logic         spare_valid_q;
  logic [688:0] spare_data_q;
  logic         head_enable;
  logic         spare_enable;
  logic         head_clk;
  logic         spare_clk;
  logic [1:0]   held;

  // res_ack is taken into a flop at the port, so a grant pops one edge later
  assign pop = ack_q & res_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      res_valid <= 1'b0;
      spare_valid_q <= 1'b0;
    end
    else begin
      ack_q <= res_ack;
      res_valid <= push | spare_valid_q | (res_valid & !pop);
      spare_valid_q <= (spare_valid_q & !pop) | (push & res_valid & (!pop | spare_valid_q));
    end
  end

  // head and spare entries
  assign head_enable = (push & (!res_valid | (pop & !spare_valid_q))) | (pop & spare_valid_q);
  assign spare_enable = push & res_valid & (!pop | spare_valid_q);

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_enable),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid_q) begin
      res_data <= spare_data_q;
    end
    else begin
      res_data <= push_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= push_data;
  end

  // room for a header that ends now, counting the function stage but not a later acknowledge
  assign held = {1'b0, res_valid} + {1'b0, spare_valid_q} + {1'b0, push};
  assign room = held < 2'd2 || (ack_q && held == 2'd2);

endmodule
