`timescale 1ns/1ps

module sid_lane_xcheck;

  localparam real RESET_NS = 20.0;
  localparam real CHECK_NS = RESET_NS + 4.0;
  localparam real END_NS = 200.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hdr_credit;
  logic         cfg_done;
  logic [63:0]  cfg_rdata;
  logic         res_valid;
  logic [703:0] res_data;
  logic [7:0]   scan_out;
  int           failures = 0;
  int           samples = 0;

  sid_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .hdr_valid  (1'b0),
    .hdr_data   (640'd0),
    .hdr_credit (hdr_credit),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_table  (3'd0),
    .cfg_addr   (8'd0),
    .cfg_word   (2'd0),
    .cfg_wdata  (64'd0),
    .cfg_done   (cfg_done),
    .cfg_rdata  (cfg_rdata),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ack    (1'b0)
  );

  always #0.5 clk = ~clk;

  initial begin
    #(RESET_NS) rst_n = 1'b1;
  end

  task automatic report(input string name);
    failures++;
    if (failures <= 5) begin
      $display("xcheck: %s unknown at %0.1f ns", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if ($realtime >= CHECK_NS) begin
      samples++;
      if ($isunknown(res_valid)) report("res_valid");
      if ($isunknown(hdr_credit)) report("hdr_credit");
      if ($isunknown(cfg_done)) report("cfg_done");
      if ($isunknown(cfg_rdata)) report("cfg_rdata");
      if (res_valid === 1'b1 && $isunknown(res_data)) report("res_data");
    end
  end

  initial begin
    #(END_NS);
    $display("xcheck: res_valid %b hdr_credit %b cfg_done %b cfg_rdata %h at %0.1f ns",
             res_valid, hdr_credit, cfg_done, cfg_rdata, $realtime);
    if (failures == 0 && samples > 0) begin
      $display("xcheck sid_lane: PASS, %0d samples", samples);
    end else begin
      $display("xcheck sid_lane: FAIL, %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
