`timescale 1ns/1ps

module cmd_crossing_tb;

  localparam int LANES = 8;
  localparam logic [11:0] REG_CMD_ADDR = 12'h010;
  localparam logic [11:0] REG_WDATA_LO = 12'h014;
  localparam logic [11:0] REG_WDATA_HI = 12'h018;
  localparam logic [11:0] REG_CMD = 12'h01C;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real APB_RESET_NS = 40.0;
  localparam int WAIT_LIMIT = 60;
  localparam int REPORT_LIMIT = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b1;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire core_rst_n_async;
  wire core_rst_n;
  wire apb_rst_n_async;
  wire apb_rst_n;
  logic apb_rst_n_late = 1'b0;
  logic [1:0] wake_q;
  wire lanes_ready;

  wire req;
  wire ack;
  wire result_error;
  wire [63:0] result_data;
  wire cmd_write;
  wire [2:0] cmd_table;
  wire [7:0] cmd_addr;
  wire [1:0] cmd_part;
  wire [2:0] cmd_lane;
  wire [63:0] cmd_wdata;
  wire [LANES-1:0] cfg_valid;
  wire cfg_write;
  wire [2:0] cfg_table;
  wire [7:0] cfg_addr;
  wire [1:0] cfg_word;
  wire [63:0] cfg_wdata;
  logic [LANES-1:0] cfg_done = '0;
  logic [LANES-1:0] cfg_answer = '0;
  wire [1:0] counter_select;

  // resets
  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .rst_n_async (core_rst_n_async),
    .rst_n_sync  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .rst_n       (apb_presetn),
    .test_mode   (1'b0),
    .rst_n_async (apb_rst_n_async),
    .rst_n_sync  (apb_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) wake_q <= 2'b00;
    else wake_q <= {wake_q[0], 1'b1};
  end

  assign lanes_ready = wake_q[1];

  // the synchronized APB reset reaches the bridge up to one period of clk late, as the SDC allows
  real reset_delay_ns = 0.0;

  always @(apb_rst_n) apb_rst_n_late <= #(reset_delay_ns) apb_rst_n;

  apb_regs #(
    .LANES (LANES)
  ) u_apb (
    .apb_pclk     (apb_pclk),
    .rst_n        (apb_rst_n),
    .rst_n_async  (apb_rst_n_async),
    .scan_en      (1'b0),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_ready   (lanes_ready),
    .req          (req),
    .ack          (ack),
    .result_error (result_error),
    .result_data  (result_data),
    .cmd_write    (cmd_write),
    .cmd_table    (cmd_table),
    .cmd_addr     (cmd_addr),
    .cmd_part     (cmd_part),
    .cmd_lane     (cmd_lane),
    .cmd_wdata    (cmd_wdata)
  );

  cfg_bridge #(
    .LANES (LANES)
  ) u_bridge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .lanes_ready     (lanes_ready),
    .apb_rst_n       (apb_rst_n_late),
    .req             (req),
    .cmd_write       (cmd_write),
    .cmd_table       (cmd_table),
    .cmd_addr        (cmd_addr),
    .cmd_part        (cmd_part),
    .cmd_lane        (cmd_lane),
    .cmd_wdata       (cmd_wdata),
    .ack             (ack),
    .result_error    (result_error),
    .result_data     (result_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_word        (cfg_word),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       ({LANES{64'd0}}),
    .counter_select  (counter_select),
    .counter_value   (64'd0),
    .counter_settled (1'b1)
  );

  // lane stub, answers two cycles after the request and counts writes
  int lane_writes = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (cfg_valid[lane] === 1'b1 && cfg_write !== 1'b0) lane_writes = lane_writes + 1;
    cfg_done <= cfg_answer;
    cfg_answer <= cfg_valid;
  end

  // apb_pclk rises at multiples of 5 ns and clk at clk_phase_ps past each whole ns. A new phase
  // only stretches a low phase of clk, so no pulse is cut short.
  longint clk_phase_ps = 0;

  initial begin
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  initial begin
    longint now_ps;
    longint next_ps;
    forever begin
      now_ps = longint'($realtime * 1000.0);
      next_ps = now_ps + 500 - clk_phase_ps;
      next_ps = clk_phase_ps + (next_ps + 999) / 1000 * 1000;
      #((next_ps - now_ps) / 1000.0);
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  // harness errors
  int failures = 0;
  string first_failure = "";

  function automatic void harness_error(input string message);
    failures = failures + 1;
    if (first_failure == "") first_failure = message;
  endfunction

  // APB master, inputs 1 ns after an edge
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit slave_error);
    int waits;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1 && waits < WAIT_LIMIT) begin
      waits = waits + 1;
      @(posedge apb_pclk);
    end
    slave_error = apb_pslverr === 1'b1;
    if (waits >= WAIT_LIMIT) begin
      harness_error($sformatf("write to %03x did not end in %0d cycles", address, WAIT_LIMIT));
      slave_error = 1'b1;
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // a write of function word `address` that must reach every lane once
  task automatic normal_command(input int address);
    bit slave_error;
    int writes_before;
    apb_write(REG_CMD_ADDR, {21'd0, 3'd2, address[7:0]}, slave_error);
    if (slave_error) harness_error("write to CMD_ADDR failed");
    apb_write(REG_WDATA_LO, $urandom, slave_error);
    apb_write(REG_WDATA_HI, $urandom, slave_error);
    writes_before = lane_writes;
    apb_write(REG_CMD, 32'd1, slave_error);
    repeat (4) @(posedge clk);
    if (slave_error) harness_error($sformatf("a normal command before case %0d ended with PSLVERR", address));
    if (lane_writes - writes_before != LANES)
      harness_error($sformatf("a normal command before case %0d wrote %0d lanes", address, lane_writes - writes_before));
  endtask

  // sweep
  real falls_ns [0:3];
  longint phases_ps [0:3];
  real delays_ns [0:4];

  initial begin
    int cases;
    int bad_cases;
    int writes_before;
    int case_writes;
    bit slave_error;
    realtime edge_time;
    for (int index = 0; index < 4; index++) begin
      falls_ns[index] = 1.0 + index;
      phases_ps[index] = 120 + 250 * index;
    end
    delays_ns[0] = 0.0;
    delays_ns[1] = 0.3;
    delays_ns[2] = 0.6;
    delays_ns[3] = 0.9;
    delays_ns[4] = 1.0;

    fork
      begin
        #(200_000.0);
        $display("cmd_crossing: FAIL, watchdog at %0.1f ns", $realtime);
        $finish;
      end
    join_none

    #(APB_RESET_NS);
    apb_presetn = 1'b1;
    #3.3;
    rst_n = 1'b1;
    #100.0;

    cases = 0;
    bad_cases = 0;
    foreach (phases_ps[phase])
      foreach (falls_ns[fall])
        foreach (delays_ns[delay]) begin
          clk_phase_ps = phases_ps[phase];
          reset_delay_ns = delays_ns[delay];
          normal_command(cases);

          // CMD write in its setup phase at E0, apb_presetn falling before E0, the access given up after E0
          apb_write(REG_CMD_ADDR, {21'd0, 3'd2, 8'(cases + 128)}, slave_error);
          if (slave_error) harness_error("write to CMD_ADDR failed");
          @(posedge apb_pclk);
          edge_time = $realtime;
          #0.2;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b1;
          apb_paddr = REG_CMD;
          apb_pwdata = 32'd1;
          writes_before = lane_writes;
          #(edge_time + APB_PERIOD_NS - falls_ns[fall] - $realtime);
          apb_presetn = 1'b0;
          @(posedge apb_pclk);
          #1.0;
          apb_psel = 1'b0;
          #(APB_RESET_NS - 1.0 - falls_ns[fall]);
          apb_presetn = 1'b1;
          #(100.0);

          case_writes = lane_writes - writes_before;
          if (case_writes != 0) begin
            bad_cases = bad_cases + 1;
            if (bad_cases <= REPORT_LIMIT)
              $display("cmd_crossing case: apb_presetn %0.1f ns before E0, clk %0.2f ns after apb_pclk, %s %0d lane writes",
                       falls_ns[fall], phases_ps[phase] / 1000.0,
                       $sformatf("reset delay %0.1f ns:", delays_ns[delay]), case_writes);
          end
          cases = cases + 1;
        end
    normal_command(cases);

    if (bad_cases != 0)
      $display("cmd_crossing: FAIL, %0d of %0d cases wrote a lane after apb_presetn fell, %0d harness errors", bad_cases,
               cases, failures);
    else if (failures != 0)
      $display("cmd_crossing: FAIL, %0d harness errors, the first: %s", failures, first_failure);
    else
      $display("cmd_crossing: PASS, %0d cases, no lane written after apb_presetn fell", cases);
    $finish;
  end

endmodule
