module hdr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_async,
  input  logic         scan_en,
  input  logic         lanes_ready,
  input  logic         in_valid,
  input  logic [639:0] in_data,
  output logic         in_ready,
  output logic         head_valid,
  output logic [639:0] head_data,
  input  logic         pop,
  output logic         accepted
);

  logic         ready_q;
  logic         spare_valid_q;
  logic [639:0] spare_q;
  logic         take;
  logic         head_load;
  logic         spare_open;
  logic         spare_valid_next;
  logic         head_enable;
  logic         head_clk;
  logic         spare_clk;

  assign take = in_valid & ready_q;
  assign head_load = !head_valid | pop;
  assign spare_valid_next = !head_load & (spare_valid_q | take);
  assign spare_open = !head_load & !spare_valid_q;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
      accepted <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid_q | take;
      end
      spare_valid_q <= spare_valid_next;
      ready_q <= lanes_ready & !spare_valid_next;
      accepted <= take;
    end
  end

  assign in_ready = ready_q & rst_n_async;

  // head entry, drives the header broadcast
  // neither gate enable depends on in_valid, which has only the input budget's share of the cycle.
  // an entry that is free or moving takes in_data every cycle, and its content counts once its valid is set.
  assign head_enable = head_load;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .scan_en     (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid_q ? spare_q : in_data;
  end

  // spare entry
  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_open),
    .scan_en     (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= in_data;
  end

endmodule
