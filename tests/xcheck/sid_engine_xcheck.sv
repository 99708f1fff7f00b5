`timescale 1ns/1ps

module sid_engine_xcheck;

  localparam real CORE_RESET_NS = 20.0;
  localparam real APB_RESET_NS = 40.0;
  localparam real CORE_CHECK_NS = CORE_RESET_NS + 4.0;
  localparam real APB_CHECK_NS = APB_RESET_NS + 20.0;
  localparam real END_NS = 200.0;

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         in_ready;
  logic         out_valid;
  logic [703:0] out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;
  int           failures = 0;
  int           samples = 0;

  sid_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_data     (640'd0),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // clocks, apb_pclk offset so that no edge meets a clk edge
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #2.5 apb_pclk = ~apb_pclk;
  end

  initial begin
    #(CORE_RESET_NS) rst_n = 1'b1;
  end

  initial begin
    #(APB_RESET_NS) apb_presetn = 1'b1;
  end

  task automatic report(input string name);
    failures++;
    if (failures <= 5) begin
      $display("xcheck: %s unknown at %0.1f ns", name, $realtime);
    end
  endtask

  // sample between clk edges
  always @(negedge clk) begin
    if ($realtime >= CORE_CHECK_NS) begin
      samples++;
      if ($isunknown(in_ready)) report("in_ready");
      if ($isunknown(out_valid)) report("out_valid");
      if (out_valid === 1'b1 && $isunknown(out_data)) report("out_data");
    end
    if ($realtime >= APB_CHECK_NS) begin
      if ($isunknown(apb_pready)) report("apb_pready");
      if ($isunknown(apb_pslverr)) report("apb_pslverr");
      if ($isunknown(apb_prdata)) report("apb_prdata");
    end
  end

  initial begin
    #(END_NS);
    $display("xcheck: in_ready %b out_valid %b apb_pready %b apb_pslverr %b apb_prdata %h at %0.1f ns",
             in_ready, out_valid, apb_pready, apb_pslverr, apb_prdata, $realtime);
    if (failures == 0 && samples > 0) begin
      $display("xcheck sid_engine: PASS, %0d samples", samples);
    end else begin
      $display("xcheck sid_engine: FAIL, %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
