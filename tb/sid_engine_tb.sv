module sid_engine_tb;

  localparam int LANES = 8;
  localparam int DISCARD_LIMIT = 64;
  localparam int LANE_HOLD_LIMIT = 15;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int MAX_ERRORS = 6;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LANES = 12'h008;
  localparam logic [11:0] REG_CMD_ADDR = 12'h010;
  localparam logic [11:0] REG_WDATA_LO = 12'h014;
  localparam logic [11:0] REG_WDATA_HI = 12'h018;
  localparam logic [11:0] REG_CMD = 12'h01C;
  localparam logic [11:0] REG_RDATA_LO = 12'h020;
  localparam logic [11:0] REG_RDATA_HI = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h5349_4401;
  localparam logic [31:0] CMD_ADDR_MASK = 32'h0007_37FF;

  localparam int TABLE_ROOT = 0;
  localparam int TABLE_NODE = 1;
  localparam int TABLE_FUNCTION = 2;
  localparam int TABLE_POLICY = 3;
  localparam int TABLE_LANE = 4;
  localparam int TABLE_COUNTERS = 5;

  localparam int DROP_EMPTY_POLICY = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_LOW = 3;
  localparam int READY_ONE_IN_THREE = 4;

  localparam int STATE_OUTSTANDING = 0;
  localparam int STATE_DELIVERED = 1;
  localparam int STATE_DISCARDED = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [639:0] in_data = '0;
  wire in_ready;
  wire out_valid;
  wire [703:0] out_data;
  logic out_ready = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  sid_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "directed";
  int seed = 1;
  int drift = 0;
  real period_ns = 1.0;

  // clocks
  real apb_half_ns = 2.5;
  realtime clk_edge_time = 0;
  realtime clk_next_toggle = 0;
  realtime apb_edge_time = 0;
  realtime apb_next_toggle = 0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    forever begin
      clk_next_toggle = $realtime + period_ns / 2.0;
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // apb_pclk starts at a fraction of a core cycle. With +drift=1 its period is 0.15% long, and its
  // edges slide through every phase of clk in about 135 of its cycles.
  initial begin
    int value;
    if ($value$plusargs("drift=%d", value)) drift = value;
    if (drift != 0) apb_half_ns = 2.50371;
    apb_next_toggle = 1.37;
    #(1.37);
    forever begin
      apb_next_toggle = $realtime + apb_half_ns;
      #(apb_half_ns);
      apb_pclk = ~apb_pclk;
    end
  end

  // random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // errors
  longint cycle = 0;
  int error_count = 0;
  string first_error = "";

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (first_error == "") first_error = message;
    $display("ERROR at %0.3f ns, cycle %0d, test %s: %s", $realtime, cycle, test_name, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  // a stalled design ends the run at once
  function automatic void fail_stalled(input string message);
    error_count = MAX_ERRORS;
    $display("ERROR at %0.3f ns, cycle %0d, test %s: %s", $realtime, cycle, test_name, message);
    $display("BENCH FAIL: stalled");
    $finish;
  endfunction

  // cases
  logic [31:0] set_size [0:15];
  logic [639:0] directed_headers [0:63];
  logic [703:0] directed_results [0:63];
  logic [639:0] latency_headers [0:7];
  logic [703:0] latency_results [0:7];
  logic [639:0] lanes_headers [0:7];
  logic [703:0] lanes_results [0:7];
  logic [639:0] random_headers [0:1023];
  logic [703:0] random_results [0:1023];
  logic [639:0] workload_headers [0:255];
  logic [703:0] workload_results [0:255];
  logic [639:0] policy_headers [0:511];
  logic [703:0] policy_results [0:511];
  logic [703:0] policy_results_new [0:511];
  logic [639:0] node_headers [0:511];
  logic [703:0] node_results [0:511];
  logic [703:0] node_results_new [0:511];
  logic [639:0] spread_headers [0:511];
  logic [703:0] spread_results [0:511];
  logic [639:0] alias_headers [0:1023];
  logic [703:0] alias_results [0:1023];
  logic [79:0] table_parts [0:511];

  int directed_count;
  int latency_count;
  int lanes_count;
  int random_count;
  int workload_count;
  int policy_count;
  int node_count;
  int spread_count;
  int alias_count;

  task automatic load_cases();
    $readmemh("tests/cases/sizes.hex", set_size);
    $readmemh("tests/cases/directed_headers.hex", directed_headers);
    $readmemh("tests/cases/directed_results.hex", directed_results);
    $readmemh("tests/cases/latency_headers.hex", latency_headers);
    $readmemh("tests/cases/latency_results.hex", latency_results);
    $readmemh("tests/cases/lanes_headers.hex", lanes_headers);
    $readmemh("tests/cases/lanes_results.hex", lanes_results);
    $readmemh("tests/cases/random_headers.hex", random_headers);
    $readmemh("tests/cases/random_results.hex", random_results);
    $readmemh("tests/cases/workload_headers.hex", workload_headers);
    $readmemh("tests/cases/workload_results.hex", workload_results);
    $readmemh("tests/cases/update_policy_headers.hex", policy_headers);
    $readmemh("tests/cases/update_policy_results.hex", policy_results);
    $readmemh("tests/cases/update_policy_results_new.hex", policy_results_new);
    $readmemh("tests/cases/update_node_headers.hex", node_headers);
    $readmemh("tests/cases/update_node_results.hex", node_results);
    $readmemh("tests/cases/update_node_results_new.hex", node_results_new);
    $readmemh("tests/cases/spread_headers.hex", spread_headers);
    $readmemh("tests/cases/spread_results.hex", spread_results);
    $readmemh("tests/cases/alias_headers.hex", alias_headers);
    $readmemh("tests/cases/alias_results.hex", alias_results);
    directed_count = int'(set_size[0]);
    latency_count = int'(set_size[1]);
    lanes_count = int'(set_size[2]);
    random_count = int'(set_size[3]);
    workload_count = int'(set_size[4]);
    policy_count = int'(set_size[5]);
    node_count = int'(set_size[6]);
    spread_count = int'(set_size[7]);
    alias_count = int'(set_size[8]);
    if (directed_count < 1 || directed_count > 64 || latency_count != 6 || lanes_count != LANES
        || random_count < 1 || random_count > 1024 || workload_count != 256
        || policy_count < 1 || policy_count > 512 || node_count < 1 || node_count > 512
        || spread_count != directed_count * LANES || alias_count < LANES || alias_count > 1024
        || alias_count % LANES != 0)
      fail("tests/cases/sizes.hex does not match the bench, run python3 model/gen_cases.py");
  endtask

  // flow hash
  function automatic int lane_of(input logic [639:0] header);
    logic [15:0] hash;
    hash = 16'h0;
    for (int slice = 0; slice < 8; slice++) hash = hash ^ header[16 * slice +: 16];
    hash = hash ^ header[559 +: 16];
    hash = hash ^ {12'h000, header[575 +: 4]};
    return int'((32'(hash) * LANES) >> 16);
  endfunction

  // scoreboard
  localparam int SET_DIRECTED = 0;
  localparam int SET_LATENCY = 1;
  localparam int SET_LANES = 2;
  localparam int SET_RANDOM = 3;
  localparam int SET_WORKLOAD = 4;
  localparam int SET_POLICY = 5;
  localparam int SET_NODE = 6;
  localparam int SET_SPREAD = 7;
  localparam int SET_ALIAS = 8;

  typedef struct packed {
    logic [3:0] set;
    logic [15:0] index;
    logic [31:0] handle;
  } offer_t;

  offer_t offer_queue [$];
  offer_t current_offer;
  bit offer_active = 0;
  int offer_gap_percent = 0;
  logic [31:0] next_handle = 32'hFFFF_FF00;

  int handle_state [int unsigned];
  int handle_set [int unsigned];
  int handle_index [int unsigned];
  int handle_lane [int unsigned];
  longint handle_accept_cycle [int unsigned];
  realtime handle_accept_time [int unsigned];
  int unsigned lane_fifo [LANES][$];
  int lane_in_flight [LANES];
  int in_flight = 0;
  int total_discarded = 0;
  int max_in_flight = 0;

  longint unsigned count_accepted = 0;
  longint unsigned count_delivered = 0;
  longint unsigned count_dropped = 0;
  longint unsigned count_steps = 0;
  longint unsigned total_delivered = 0;

  int last_latency = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint unsigned window_steps = 0;

  // write windows of the update test, one per group
  realtime update_start [0:1];
  realtime update_end [0:1];
  int update_old_seen [0:1];
  int update_new_seen [0:1];
  int handle_latency [int unsigned];

  function automatic void offer(input int set, input int index);
    offer_t item;
    item.set = 4'(set);
    item.index = 16'(index);
    item.handle = next_handle;
    next_handle = next_handle + 1;
    offer_queue.push_back(item);
  endfunction

  function automatic logic [639:0] case_header(input int set, input int index, input logic [31:0] handle);
    logic [639:0] header;
    case (set)
      SET_DIRECTED: header = directed_headers[index];
      SET_LATENCY: header = latency_headers[index];
      SET_LANES: header = lanes_headers[index];
      SET_RANDOM: header = random_headers[index];
      SET_WORKLOAD: header = workload_headers[index];
      SET_POLICY: header = policy_headers[index];
      SET_NODE: header = node_headers[index];
      SET_SPREAD: header = spread_headers[index];
      default: header = alias_headers[index];
    endcase
    header[543:512] = handle;
    return header;
  endfunction

  // the result with the tables before the update, or after it
  function automatic logic [703:0] case_result(input int set, input int index, input logic [31:0] handle,
                                               input bit updated);
    logic [703:0] result;
    case (set)
      SET_DIRECTED: result = directed_results[index];
      SET_LATENCY: result = latency_results[index];
      SET_LANES: result = lanes_results[index];
      SET_RANDOM: result = random_results[index];
      SET_WORKLOAD: result = workload_results[index];
      SET_POLICY: result = updated ? policy_results_new[index] : policy_results[index];
      SET_NODE: result = updated ? node_results_new[index] : node_results[index];
      SET_SPREAD: result = spread_results[index];
      default: result = alias_results[index];
    endcase
    result[543:512] = handle;
    return result;
  endfunction

  function automatic void accept(input offer_t item);
    int unsigned handle;
    int lane;
    handle = item.handle;
    lane = lane_of(case_header(int'(item.set), int'(item.index), handle));
    if (handle_state.exists(handle)) fail($sformatf("bench: handle %08x reused", handle));
    handle_state[handle] = STATE_OUTSTANDING;
    handle_set[handle] = int'(item.set);
    handle_index[handle] = int'(item.index);
    handle_lane[handle] = lane;
    handle_accept_cycle[handle] = cycle;
    handle_accept_time[handle] = $realtime;
    lane_fifo[lane].push_back(handle);
    lane_in_flight[lane] = lane_in_flight[lane] + 1;
    in_flight = in_flight + 1;
    count_accepted = count_accepted + 1;
    if (in_flight > max_in_flight) max_in_flight = in_flight;
    if (in_flight > DISCARD_LIMIT)
      fail($sformatf("%0d headers in flight, more than the %0d that a reset may discard", in_flight, DISCARD_LIMIT));
    if (lane_in_flight[lane] > LANE_HOLD_LIMIT)
      fail($sformatf("%0d headers in flight for lane %0d", lane_in_flight[lane], lane));
  endfunction

  function automatic string fields(input logic [703:0] result);
    return $sformatf("steps %0d drop %0d behavior %0d adjacency %05x vrf %04x sl %0d da %032x",
                     result[688:684], result[683:680], result[679:676], result[659:640], result[675:660],
                     result[551:544], result[127:0]);
  endfunction

  function automatic void report_mismatch(input int unsigned handle, input logic [703:0] seen, input string why);
    int set;
    int index;
    set = handle_set[handle];
    index = handle_index[handle];
    fail($sformatf("result of handle %08x (case %0d of set %0d, lane %0d, accepted at cycle %0d) %s", handle, index,
                   set, handle_lane[handle], handle_accept_cycle[handle], why));
    $display("  header   %0160h", case_header(set, index, handle));
    $display("  expected %0176h", case_result(set, index, handle, 0));
    $display("           %s", fields(case_result(set, index, handle, 0)));
    if (set == SET_POLICY || set == SET_NODE) begin
      $display("  or new   %0176h", case_result(set, index, handle, 1));
      $display("           %s", fields(case_result(set, index, handle, 1)));
    end
    $display("  seen     %0176h", seen);
    $display("           %s", fields(seen));
  endfunction

  function automatic void deliver(input logic [703:0] seen);
    int unsigned handle;
    int lane;
    int group;
    bit must_new;
    bit must_old;
    bit agrees;
    logic [703:0] expect_old;
    logic [703:0] expect_new;
    handle = seen[543:512];
    if (!handle_state.exists(handle)) begin
      fail($sformatf("result with unknown handle %08x: %s", handle, fields(seen)));
      return;
    end
    if (handle_state[handle] == STATE_DELIVERED) begin
      fail($sformatf("handle %08x returned twice", handle));
      return;
    end
    if (handle_state[handle] == STATE_DISCARDED) begin
      fail($sformatf("handle %08x returned after a core reset discarded it", handle));
      return;
    end

    lane = handle_lane[handle];
    if (lane_fifo[lane].size() == 0 || lane_fifo[lane][0] != handle) begin
      fail($sformatf("handle %08x of lane %0d left before handle %08x, accepted earlier", handle, lane,
                     lane_fifo[lane].size() == 0 ? 0 : lane_fifo[lane][0]));
      foreach (lane_fifo[lane][position])
        if (lane_fifo[lane][position] == handle) begin
          lane_fifo[lane].delete(position);
          break;
        end
    end else begin
      void'(lane_fifo[lane].pop_front());
    end

    expect_old = case_result(handle_set[handle], handle_index[handle], handle, 0);
    if (handle_set[handle] != SET_POLICY && handle_set[handle] != SET_NODE) begin
      if (seen !== expect_old) report_mismatch(handle, seen, "differs from the model");
    end else begin
      group = handle_set[handle] - SET_POLICY;
      expect_new = case_result(handle_set[handle], handle_index[handle], handle, 1);
      must_new = handle_accept_time[handle] > update_end[group];
      must_old = $realtime < update_start[group];
      if (must_new) agrees = seen === expect_new;
      else if (must_old) agrees = seen === expect_old;
      else agrees = seen === expect_old || seen === expect_new;
      if (!agrees)
        report_mismatch(handle, seen, must_new ? "is not the new-table result, accepted after the write"
                                      : must_old ? "is not the old-table result, delivered before the write"
                                      : "is neither the old-table nor the new-table result");
      else if (expect_old !== expect_new) begin
        if (seen === expect_new) update_new_seen[group] = update_new_seen[group] + 1;
        else update_old_seen[group] = update_old_seen[group] + 1;
      end
    end

    last_latency = int'(cycle - handle_accept_cycle[handle]);
    handle_latency[handle] = last_latency;
    handle_state[handle] = STATE_DELIVERED;
    lane_in_flight[lane] = lane_in_flight[lane] - 1;
    in_flight = in_flight - 1;
    count_delivered = count_delivered + 1;
    total_delivered = total_delivered + 1;
    if (seen[683:680] != 4'd0) count_dropped = count_dropped + 1;
    count_steps = count_steps + longint'(seen[688:684]);
    if (cycle >= window_start && cycle < window_end) window_steps = window_steps + longint'(seen[688:684]);
  endfunction

  // order of the rows and of the lanes in a row, judged only on a backlog of headers accepted before
  // order_release, and only while the lanes concerned surely hold results
  localparam int ROW_LANES = LANES / 2;
  localparam int ORDER_MARGIN = 3;
  bit order_on = 0;
  longint order_release = 0;
  int order_backlog [LANES];
  int order_delivered = 0;
  int order_row_delivered [2];
  int order_last_row = 0;
  int order_last_lane [2];
  int order_row_checks = 0;
  int order_lane_checks = 0;

  function automatic void check_order(input int unsigned handle);
    int lane;
    int row;
    int other;
    int expected;
    int holding [2];
    bit known;
    if (!order_on || !handle_state.exists(handle) || handle_state[handle] != STATE_OUTSTANDING) return;
    lane = handle_lane[handle];
    row = lane / ROW_LANES;
    holding[0] = 0;
    holding[1] = 0;
    for (int index = 0; index < LANES; index++)
      if (order_backlog[index] >= ORDER_MARGIN) holding[index / ROW_LANES] = holding[index / ROW_LANES] + 1;

    // the first results after the release were chosen while the backlog built up
    if (order_delivered >= 3 && holding[0] >= 2 && holding[1] >= 2) begin
      order_row_checks = order_row_checks + 1;
      if (row == order_last_row)
        fail($sformatf("two results in a row from the %s row (lanes %0d and %0d) while both rows held results",
                       row == 0 ? "north" : "south", order_last_lane[row], lane));
    end

    if (order_row_delivered[row] >= 3 && holding[row] >= 2) begin
      known = 1;
      for (int offset = 0; offset < ROW_LANES; offset++) begin
        other = row * ROW_LANES + offset;
        if (order_backlog[other] > 0 && order_backlog[other] < ORDER_MARGIN) known = 0;
        if (order_backlog[other] == 0 && lane_in_flight[other] > 0) known = 0;
      end
      if (known) begin
        expected = -1;
        for (int step = 1; step <= ROW_LANES && expected < 0; step++) begin
          other = row * ROW_LANES + (order_last_lane[row] - row * ROW_LANES + step) % ROW_LANES;
          if (order_backlog[other] >= ORDER_MARGIN) expected = other;
        end
        order_lane_checks = order_lane_checks + 1;
        if (lane != expected)
          fail($sformatf("lane %0d served after lane %0d, round-robin order gives lane %0d", lane,
                         order_last_lane[row], expected));
      end
    end

    order_last_row = row;
    order_last_lane[row] = lane;
    order_delivered = order_delivered + 1;
    order_row_delivered[row] = order_row_delivered[row] + 1;
    if (handle_accept_cycle[handle] < order_release) order_backlog[lane] = order_backlog[lane] - 1;
  endfunction

  function automatic void discard_in_flight();
    int discarded;
    discarded = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_fifo[lane][position]) begin
        handle_state[lane_fifo[lane][position]] = STATE_DISCARDED;
        discarded = discarded + 1;
      end
      lane_fifo[lane].delete();
      lane_in_flight[lane] = 0;
    end
    if (discarded > DISCARD_LIMIT)
      fail($sformatf("a core reset discarded %0d headers, more than %0d", discarded, DISCARD_LIMIT));
    total_discarded = total_discarded + discarded;
    in_flight = 0;
    count_accepted = 0;
    count_delivered = 0;
    count_dropped = 0;
    count_steps = 0;
  endfunction

  // core side: checks and handshakes at every edge, inputs driven a fifth of a cycle later
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit checks_on = 0;
  bit previous_rst_n = 0;
  bit hold_pending = 0;
  logic [703:0] held_data = '0;
  bit recovery_pending = 0;
  int recovery_edges = 0;
  int in_ready_low_edges = 0;
  int out_valid_idle_edges = 0;
  realtime rst_change_time = -1;

  logic next_in_valid = 1'b0;
  logic [639:0] next_in_data = '0;
  logic next_out_ready = 1'b1;

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_edge_time = $realtime;

    if (checks_on) begin
      if (!rst_n && in_ready) fail("in_ready is high while rst_n is low");
      if (!rst_n && out_valid) fail("out_valid is high while rst_n is low");

      if (hold_pending && rst_n && previous_rst_n) begin
        if (!out_valid) fail("out_valid fell while out_ready was low");
        else if (out_data !== held_data) fail("out_data changed while out_ready was low");
      end

      if (rst_n && recovery_pending) begin
        recovery_edges = recovery_edges + 1;
        if (in_ready) recovery_pending = 0;
        else if (recovery_edges > 17) begin
          fail("in_ready did not rise within 16 cycles after rst_n rose");
          recovery_pending = 0;
        end
      end

      if (rst_n && !in_ready) in_ready_low_edges = in_ready_low_edges + 1;
      else in_ready_low_edges = 0;
      if (in_ready_low_edges == 3000) fail_stalled("in_ready stayed low for 3000 cycles");

      if (rst_n && in_flight > 0 && !out_valid) out_valid_idle_edges = out_valid_idle_edges + 1;
      else out_valid_idle_edges = 0;
      if (rst_n && out_valid && in_flight == 0) fail("out_valid is high with no header in flight");

      if (out_valid_idle_edges == 400)
        fail_stalled($sformatf("no result for 400 cycles with %0d headers in flight", in_flight));
    end
    hold_pending = out_valid && !out_ready && rst_n;
    held_data = out_data;
    previous_rst_n = rst_n;

    if (checks_on && in_valid && in_ready) begin
      if (!rst_n) fail("a header was accepted while rst_n was low");
      else if (!offer_active) fail("bench: in_valid without an offer");
      else accept(current_offer);
      offer_active = 0;
    end

    if (checks_on && out_valid && out_ready) begin
      if (!rst_n) fail("a result was delivered while rst_n was low");
      else begin
        check_order(out_data[543:512]);
        deliver(out_data);
      end
    end

    if (!offer_active && offer_queue.size() > 0
        && (offer_gap_percent == 0 || random_below(100) >= offer_gap_percent)) begin
      current_offer = offer_queue.pop_front();
      offer_active = 1;
    end
    next_in_valid = offer_active;
    if (offer_active) next_in_data = case_header(int'(current_offer.set), int'(current_offer.index), current_offer.handle);
    else for (int word = 0; word < 20; word++) next_in_data[32 * word +: 32] = random32();

    case (ready_mode)
      READY_RANDOM: next_out_ready = random_below(100) < ready_percent;
      READY_ALTERNATE: next_out_ready = !out_ready;
      READY_LOW: next_out_ready = 1'b0;
      READY_ONE_IN_THREE: next_out_ready = cycle % 3 == 0;
      default: next_out_ready = 1'b1;
    endcase
    if (!rst_n) next_out_ready = 1'b1;

    #(period_ns * 0.2);
    in_valid = next_in_valid;
    in_data = next_in_data;
    out_ready = next_out_ready;
  end

  // in_ready and out_valid come from flip-flops, so they move only at an edge of clk or with rst_n
  always @(in_ready or out_valid) begin
    if (checks_on && $realtime != clk_edge_time && $realtime != rst_change_time)
      fail("in_ready or out_valid changed between edges of clk");
  end

  always @(posedge apb_pclk) begin
    apb_edge_time = $realtime;
  end

  int apb_reset_edges = 0;
  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_edges = apb_reset_edges + 1;
      if (checks_on && apb_reset_edges > 2 && apb_pready) fail("apb_pready is high during the APB reset");
    end else begin
      apb_reset_edges = 0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while ((offer_queue.size() > 0 || offer_active || in_flight > 0) && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      fail_stalled($sformatf("%0d headers still in flight and %0d waiting after %0d cycles", in_flight,
                     offer_queue.size() + (offer_active ? 1 : 0), limit));
  endtask

  // resets, asserted away from the edges of the clock they belong to
  realtime reset_fall_time = -1;
  realtime reset_rise_time = -1;
  int apb_reset_count = 0;

  task automatic away_from_clk_edge();
    if ($realtime - clk_edge_time < 0.03 || clk_next_toggle - $realtime < 0.03) #(0.07);
  endtask

  task automatic away_from_apb_edge();
    if ($realtime - apb_edge_time < 0.03 || apb_next_toggle - $realtime < 0.03) #(0.07);
  endtask

  task automatic assert_core_reset();
    away_from_clk_edge();
    rst_n = 1'b0;
    rst_change_time = $realtime;
    reset_fall_time = $realtime;
    discard_in_flight();
    #(0.001);
    if (checks_on && (in_ready || out_valid)) fail("in_ready or out_valid did not fall at once with rst_n");
  endtask

  task automatic release_core_reset();
    away_from_clk_edge();
    rst_n = 1'b1;
    rst_change_time = $realtime;
    reset_rise_time = $realtime;
    recovery_pending = 1;
    recovery_edges = 0;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    assert_core_reset();
    #(length_ns - 0.001);
    release_core_reset();
  endtask

  task automatic assert_apb_reset();
    away_from_apb_edge();
    apb_reset_count = apb_reset_count + 1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    away_from_apb_edge();
    apb_presetn = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    assert_apb_reset();
    #(length_ns);
    release_apb_reset();
  endtask

  // APB master
  realtime apb_last_end = -1;
  realtime apb_start_time = 0;
  realtime apb_end_time = 0;
  int apb_setup_count = 0;
  int apb_waits = 0;
  bit apb_aborted = 0;

  // one process runs every access and its check, so the callers stay small
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OK = 1;
  localparam int CHECK_ERROR = 2;
  localparam int CHECK_VALUE = 3;

  int apb_request_count = 0;
  int apb_done_count = 0;
  bit apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  int apb_request_check = CHECK_NONE;
  logic [31:0] apb_request_expected = '0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 0;

  task automatic apb_call(input bit write, input logic [11:0] address, input logic [31:0] data, input int check,
                          input logic [31:0] expected);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_check = check;
    apb_request_expected = expected;
    apb_request_count = apb_request_count + 1;
    wait (apb_done_count == apb_request_count);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error);
    apb_call(write, address, data, CHECK_NONE, 0);
    read_data = apb_result_data;
    slave_error = apb_result_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit slave_error);
    apb_call(1'b1, address, data, CHECK_NONE, 0);
    slave_error = apb_result_error;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit slave_error);
    apb_call(1'b0, address, random32(), CHECK_NONE, 0);
    data = apb_result_data;
    slave_error = apb_result_error;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    apb_call(1'b1, address, data, expect_error ? CHECK_ERROR : CHECK_OK, 0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    apb_call(1'b0, address, random32(), CHECK_VALUE, value);
  endtask

  task automatic expect_read_error(input logic [11:0] address);
    apb_call(1'b0, address, random32(), CHECK_ERROR, 0);
  endtask

  task automatic expect_status(input logic [31:0] value);
    apb_call(1'b0, REG_STATUS, random32(), CHECK_VALUE, value);
  endtask

  // inputs change 1 ns after an edge, and an APB reset ends the access at once
  initial begin
    int resets_at_start;
    forever begin
      wait (apb_request_count != apb_done_count);
      if ($realtime != apb_last_end) begin
        @(posedge apb_pclk);
        #(1.0);
      end
      resets_at_start = apb_reset_count;
      apb_aborted = !apb_presetn;
      apb_waits = 0;
      apb_result_data = '0;
      apb_result_error = 1'b0;
      if (!apb_aborted) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_data;
        apb_start_time = $realtime;
        apb_setup_count = apb_setup_count + 1;
        @(posedge apb_pclk);
        #(1.0);
        apb_aborted = apb_reset_count != resets_at_start;
      end
      if (!apb_aborted) begin
        apb_penable = 1'b1;
        forever begin
          @(posedge apb_pclk);
          if (apb_reset_count != resets_at_start) begin
            apb_aborted = 1;
            break;
          end
          if (apb_pready) break;
          apb_waits = apb_waits + 1;
          if (apb_waits > APB_WAIT_LIMIT) begin
            fail_stalled($sformatf("APB access to %03x did not end in %0d cycles", apb_request_address, APB_WAIT_LIMIT));
            break;
          end
        end
      end
      if (!apb_aborted) begin
        apb_result_data = apb_prdata;
        apb_result_error = apb_pslverr;
        if (apb_request_check == CHECK_OK && apb_result_error)
          fail($sformatf("%s %03x ended with PSLVERR", apb_request_write ? "write to" : "read of", apb_request_address));
        if (apb_request_check == CHECK_ERROR && !apb_result_error)
          fail($sformatf("%s %03x ended without PSLVERR", apb_request_write ? "write to" : "read of", apb_request_address));
        if (apb_request_check == CHECK_VALUE) begin
          if (apb_result_error) fail($sformatf("read of %03x ended with PSLVERR", apb_request_address));
          else if (apb_result_data !== apb_request_expected)
            fail($sformatf("read of %03x gave %08x, expected %08x", apb_request_address, apb_result_data,
                           apb_request_expected));
        end
      end
      apb_end_time = $realtime;
      if (!apb_aborted) begin
        #(1.0);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      apb_pwrite = random32() % 2 == 0;
      apb_paddr = 12'(random32());
      apb_pwdata = random32();
      apb_last_end = apb_aborted ? -1 : $realtime;
      apb_done_count = apb_done_count + 1;
    end
  end

  // table commands
  int update_group = -1;
  logic [63:0] counter_low [0:3];
  logic [63:0] counter_high [0:3];

  function automatic logic [31:0] command_address(input int table_code, input int address, input int part, input int lane);
    return {13'h0, 3'(lane), 2'b00, 2'(part), 1'b0, 3'(table_code), 8'(address)};
  endfunction

  function automatic void snapshot_low();
    counter_low[0] = count_accepted;
    counter_low[1] = count_delivered;
    counter_low[2] = count_dropped;
    counter_low[3] = count_steps;
  endfunction

  function automatic void snapshot_high();
    counter_high[0] = count_accepted;
    counter_high[1] = count_delivered;
    counter_high[2] = count_dropped;
    counter_high[3] = count_steps;
  endfunction

  int table_request_count = 0;
  int table_done_count = 0;
  bit table_request_write = 0;
  int table_request_table = 0;
  int table_request_address = 0;
  int table_request_part = 0;
  int table_request_lane = 0;
  logic [63:0] table_request_data = '0;
  int table_request_check = CHECK_NONE;
  logic [63:0] table_request_expected = '0;
  string table_request_why = "";
  logic [63:0] table_result_data = '0;
  bit table_result_error = 0;

  task automatic table_call(input bit write, input int table_code, input int address, input int part, input int lane,
                            input logic [63:0] data, input int check, input logic [63:0] expected, input string why);
    table_request_write = write;
    table_request_table = table_code;
    table_request_address = address;
    table_request_part = part;
    table_request_lane = lane;
    table_request_data = data;
    table_request_check = check;
    table_request_expected = expected;
    table_request_why = why;
    table_request_count = table_request_count + 1;
    wait (table_done_count == table_request_count);
  endtask

  initial begin
    bit setup_error;
    logic [31:0] low;
    logic [31:0] high;
    string what;
    forever begin
      wait (table_request_count != table_done_count);
      table_result_data = '0;
      apb_write(REG_CMD_ADDR, command_address(table_request_table, table_request_address, table_request_part,
                                              table_request_lane), setup_error);
      if (setup_error) fail("write to CMD_ADDR ended with PSLVERR");
      if (table_request_write) begin
        apb_write(REG_WDATA_LO, table_request_data[31:0], setup_error);
        if (setup_error) fail("write to WDATA_LO ended with PSLVERR");
        apb_write(REG_WDATA_HI, table_request_data[63:32], setup_error);
        if (setup_error) fail("write to WDATA_HI ended with PSLVERR");
      end
      snapshot_low();
      if (update_group >= 0) update_start[update_group] = $realtime;
      apb_write(REG_CMD, {31'h0, table_request_write}, table_result_error);
      if (update_group >= 0) update_end[update_group] = $realtime;
      snapshot_high();
      if (!table_request_write && !table_result_error) begin
        apb_read(REG_RDATA_LO, low, setup_error);
        if (setup_error) fail("read of RDATA_LO ended with PSLVERR");
        apb_read(REG_RDATA_HI, high, setup_error);
        if (setup_error) fail("read of RDATA_HI ended with PSLVERR");
        table_result_data = {high, low};
      end
      what = $sformatf("%s of table %0d word %0d part %0d lane %0d", table_request_write ? "write" : "read",
                       table_request_table, table_request_address, table_request_part, table_request_lane);
      if (table_request_check == CHECK_OK && table_result_error) fail({what, " ended with PSLVERR"});
      if (table_request_check == CHECK_ERROR && !table_result_error)
        fail({what, " ended without PSLVERR (", table_request_why, ")"});
      if (table_request_check == CHECK_VALUE) begin
        if (table_result_error) fail({what, " ended with PSLVERR"});
        else if (table_result_data !== table_request_expected)
          fail($sformatf("%s gave %016x, expected %016x", what, table_result_data, table_request_expected));
      end
      table_done_count = table_done_count + 1;
    end
  end

  task automatic table_command(input bit write, input int table_code, input int address, input int part,
                               input int lane, input logic [63:0] data, output logic [63:0] read_data,
                               output bit slave_error);
    table_call(write, table_code, address, part, lane, data, CHECK_NONE, 0, "");
    read_data = table_result_data;
    slave_error = table_result_error;
  endtask

  task automatic table_write(input int table_code, input int address, input int part, input logic [63:0] data);
    table_call(1'b1, table_code, address, part, random_below(LANES), data, CHECK_OK, 0, "");
  endtask

  task automatic table_read(input int table_code, input int address, input int part, input int lane,
                            output logic [63:0] data);
    table_call(1'b0, table_code, address, part, lane, 0, CHECK_OK, 0, "");
    data = table_result_data;
  endtask

  task automatic expect_table(input int table_code, input int address, input int part, input int lane,
                              input logic [63:0] value);
    table_call(1'b0, table_code, address, part, lane, 0, CHECK_VALUE, value, "");
  endtask

  task automatic expect_command_error(input bit write, input int table_code, input int address, input int part,
                                      input int lane, input logic [63:0] data, input string why);
    table_call(write, table_code, address, part, lane, data, CHECK_ERROR, 0, why);
  endtask

  function automatic int parts_of(input int table_code);
    return table_code == TABLE_NODE ? 2 : table_code == TABLE_POLICY ? 4 : 1;
  endfunction

  task automatic write_word(input int table_code, input int address, input logic [255:0] word);
    for (int part = 0; part < parts_of(table_code); part++) table_write(table_code, address, part, word[64 * part +: 64]);
  endtask

  task automatic expect_word(input int table_code, input int address, input int lane, input logic [255:0] word);
    for (int part = 0; part < parts_of(table_code); part++)
      expect_table(table_code, address, part, lane, word[64 * part +: 64]);
  endtask

  task automatic read_word(input int table_code, input int address, input int lane, output logic [255:0] word);
    logic [63:0] data;
    word = '0;
    for (int part = 0; part < parts_of(table_code); part++) begin
      table_read(table_code, address, part, lane, data);
      word[64 * part +: 64] = data;
    end
  endtask

  task automatic load_tables(input string path);
    int count;
    for (int index = 0; index < 512; index++) table_parts[index] = {4'hF, 76'h0};
    $readmemh(path, table_parts);
    count = 0;
    while (count < 512 && table_parts[count][79:76] != 4'hF) begin
      table_write(int'(table_parts[count][79:76]), int'(table_parts[count][71:64]), int'(table_parts[count][75:72]),
                  table_parts[count][63:0]);
      count = count + 1;
    end
    if (count == 0) fail($sformatf("no table words in %s", path));
  endtask

  // part orders, last part last. Code 4 + p writes part p inverted, and a later write of that part
  // replaces it.
  function automatic void part_order(input int table_code, input int word, output int order [0:4], output int length);
    order = '{0, 1, 2, 3, 0};
    length = parts_of(table_code);
    if (table_code == TABLE_NODE && word % 2 == 0) begin
      order = '{4, 0, 1, 0, 0};
      length = 3;
    end
    if (table_code == TABLE_POLICY) begin
      case (word % 6)
        0: order = '{2, 0, 1, 3, 0};
        1: order = '{1, 2, 0, 3, 0};
        2: order = '{6, 0, 1, 2, 3};
        3: order = '{2, 1, 4, 0, 3};
        4: order = '{5, 0, 2, 1, 3};
        default: order = '{0, 1, 2, 3, 0};
      endcase
      length = word % 6 >= 2 && word % 6 <= 4 ? 5 : 4;
    end
  endfunction

  // load a table file with the parts of each word out of order, then read every word back from two lanes
  task automatic load_tables_shuffled(input string path);
    int first;
    int word;
    int table_code;
    int address;
    int order [0:4];
    int length;
    int part;
    logic [63:0] data;
    for (int index = 0; index < 512; index++) table_parts[index] = {4'hF, 76'h0};
    $readmemh(path, table_parts);
    for (int pass = 0; pass < 2; pass++) begin
      first = 0;
      word = 0;
      while (first < 512 && table_parts[first][79:76] != 4'hF) begin
        table_code = int'(table_parts[first][79:76]);
        address = int'(table_parts[first][71:64]);
        for (part = 0; part < parts_of(table_code); part++)
          if (int'(table_parts[first + part][79:76]) != table_code || int'(table_parts[first + part][71:64]) != address
              || int'(table_parts[first + part][75:72]) != part)
            fail($sformatf("%s lists the parts of table %0d word %0d out of order", path, table_code, address));
        if (pass == 0) begin
          part_order(table_code, word, order, length);
          for (int step = 0; step < length; step++) begin
            part = order[step] % 4;
            data = table_parts[first + part][63:0];
            table_write(table_code, address, part, order[step] >= 4 ? ~data : data);
          end
        end else begin
          for (part = 0; part < parts_of(table_code); part++) begin
            expect_table(table_code, address, part, word % LANES, table_parts[first + part][63:0]);
            expect_table(table_code, address, part, (word + 5) % LANES, table_parts[first + part][63:0]);
          end
        end
        first = first + parts_of(table_code);
        word = word + 1;
      end
      if (word == 0) fail($sformatf("no table words in %s", path));
    end
    expect_status(0);
  endtask

  // counters are exact when idle, else within the counts at the start and at the end of the command
  task automatic check_counters();
    logic [63:0] value;
    string names [0:3];
    names[0] = "headers accepted";
    names[1] = "results delivered";
    names[2] = "results dropped";
    names[3] = "loop steps";
    for (int address = 0; address < 4; address++) begin
      table_read(TABLE_COUNTERS, address, 0, 0, value);
      if (value < counter_low[address] || value > counter_high[address])
        fail($sformatf("counter %0d (%s) reads %0d, the testbench counted %0d to %0d during the read", address,
                       names[address], value, counter_low[address], counter_high[address]));
    end
  endtask

  // traffic tasks
  bit traffic_on = 0;

  task automatic random_traffic();
    int index;
    index = random_below(random_count);
    while (traffic_on) begin
      if (offer_queue.size() < 3) begin
        offer(SET_RANDOM, index);
        index = (index + 1) % random_count;
      end
      @(negedge clk);
    end
  endtask

  task automatic start_traffic(input int gap_percent, input int mode, input int percent);
    offer_gap_percent = gap_percent;
    ready_mode = mode;
    ready_percent = percent;
    traffic_on = 1;
    fork
      random_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    @(negedge clk);
    wait_drained(5000);
    offer_gap_percent = 0;
    ready_mode = READY_HIGH;
  endtask

  function automatic int latency_bound(input logic [639:0] header, input logic [703:0] result);
    if (result[683:680] == 4'(DROP_EMPTY_POLICY)) return 16;
    return 11 + 4 * (int'(result[688:684]) - 1) + int'(header[552]);
  endfunction

  task automatic send_alone(input int set, input int index);
    logic [639:0] header;
    logic [703:0] result;
    offer(set, index);
    wait_drained(500);
    header = case_header(set, index, 0);
    result = case_result(set, index, 0, 0);
    if (last_latency > latency_bound(header, result))
      fail($sformatf("case %0d of set %0d took %0d cycles, the specification allows %0d", index, set, last_latency,
                     latency_bound(header, result)));
  endtask

  // wait until in_ready is back and the APB side has seen the core reset end
  task automatic settle();
    wait_cycles(40);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    rst_change_time = 0;
    #(25.0);
    checks_on = 1;
    #(40.0);
    release_apb_reset();
    #(3.3);
    release_core_reset();
    wait_cycles(30);
    expect_read(REG_ID, ID_VALUE);
    if (apb_waits > 6) fail($sformatf("the first access after the APB reset waited %0d cycles", apb_waits));
  endtask

  // functional cases
  task automatic run_directed();
    int latency [0:7];
    int step_latency;
    logic [31:0] first_handle;
    load_tables("tests/cases/directed_tables.hex");

    for (int index = 0; index < latency_count; index++) begin
      send_alone(SET_LATENCY, index);
      latency[index] = last_latency;
    end
    if (latency[1] > latency[0] + 4 || latency[2] > latency[0] + 8)
      fail($sformatf("latency of one, two and three steps is %0d, %0d, %0d cycles", latency[0], latency[1], latency[2]));
    step_latency = (latency[3] - latency[0] + 22) / 23;
    $display("latency: steps 1 %0d, 2 %0d, 3 %0d, 24 %0d; headend %0d; empty policy %0d", latency[0], latency[1],
             latency[2], latency[3], latency[4], latency[5]);
    $display("FIGURE latency_cycles %0d", latency[0]);
    $display("FIGURE step_latency_cycles %0d", step_latency);

    for (int index = 0; index < directed_count; index++)
      send_alone(SET_DIRECTED, index);

    // one six-step header for each lane, one a cycle, so no lane waits for another
    first_handle = next_handle;
    for (int lane = 0; lane < lanes_count; lane++) offer(SET_LANES, lane);
    wait_drained(500);
    for (int lane = 0; lane < lanes_count; lane++)
      if (handle_latency[first_handle + 32'(lane)] > latency_bound(lanes_headers[lane], lanes_results[lane]) + LANES)
        fail($sformatf("the six-step header for lane %0d took %0d cycles beside seven others", lane,
                       handle_latency[first_handle + 32'(lane)]));

    // every case on every lane, back to back with back-pressure
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int index = 0; index < spread_count; index++) offer(SET_SPREAD, index);
    wait_drained(20000);

    // rows in turn and lanes in turn, from a backlog in every lane, then in three lanes of each row
    for (int pattern = 0; pattern < 2; pattern++) begin
      ready_mode = READY_LOW;
      for (int copy = 0; copy < 7; copy++)
        for (int lane = 0; lane < LANES; lane++)
          if (pattern == 0 || (lane != 1 && lane != 6)) offer(SET_SPREAD, lane * directed_count);
      wait_cycles(200);
      for (int lane = 0; lane < LANES; lane++) order_backlog[lane] = lane_in_flight[lane];
      order_release = cycle;
      order_delivered = 0;
      order_row_delivered[0] = 0;
      order_row_delivered[1] = 0;
      order_on = 1;
      ready_mode = pattern == 0 ? READY_HIGH : READY_ALTERNATE;
      wait_drained(2000);
      order_on = 0;
    end
    ready_mode = READY_HIGH;
    $display("row order checked at %0d results, lane order at %0d", order_row_checks, order_lane_checks);
    if (order_row_checks < 20 || order_lane_checks < 20) fail("too few results to check the row and lane order");

    // output blocked until the engine is full
    ready_mode = READY_LOW;
    for (int index = 0; index < 40; index++)
      offer(SET_DIRECTED, index % directed_count);
    wait_cycles(300);
    if (in_ready && (offer_active || offer_queue.size() > 0))
      fail("in_ready is high with the output blocked for 300 cycles");
    ready_mode = READY_ALTERNATE;
    wait_drained(5000);
    ready_mode = READY_HIGH;
    check_counters();
  endtask

  task automatic run_workload();
    int index;
    longint start_cycle;
    load_tables("tests/cases/workload_tables.hex");
    ready_mode = READY_HIGH;
    offer_gap_percent = 0;
    start_cycle = cycle;
    window_start = start_cycle + 1000;
    window_end = start_cycle + 5000;
    window_steps = 0;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    index = 0;
    while (cycle < window_end + 50) begin
      while (offer_queue.size() < 8) begin
        offer(SET_WORKLOAD, index % workload_count);
        index = index + 1;
      end
      @(negedge clk);
    end
    wait_drained(2000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE steps_per_kcycle %0d", window_steps * 1000 / (window_end - window_start));
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_counters();
  endtask

  // read a word that the traffic uses, from any lane, and write it again unchanged, so table
  // accesses meet lookups on every port
  task automatic refresh_table_word();
    int first;
    int table_code;
    int count;
    count = 0;
    while (count < 512 && table_parts[count][79:76] != 4'hF) count = count + 1;
    first = random_below(count);
    while (first > 0 && table_parts[first][75:72] != 4'h0) first = first - 1;
    table_code = int'(table_parts[first][79:76]);
    for (int part = 0; part < parts_of(table_code); part++)
      expect_table(table_code, int'(table_parts[first + part][71:64]), part, random_below(LANES),
                   table_parts[first + part][63:0]);
    for (int part = 0; part < parts_of(table_code); part++)
      table_write(table_code, int'(table_parts[first + part][71:64]), part, table_parts[first + part][63:0]);
  endtask

  task automatic run_random();
    bit counting;
    load_tables("tests/cases/random_tables.hex");

    // the workload's headers in random order, so lanes are chosen at random
    ready_mode = READY_HIGH;
    window_start = cycle + 500;
    window_end = cycle + 2500;
    window_steps = 0;
    while (cycle < window_end + 50) begin
      while (offer_queue.size() < 8) begin
        int pick;
        pick = random_below(workload_count);
        offer(SET_WORKLOAD, pick);
      end
      @(negedge clk);
    end
    wait_drained(2000);
    $display("FIGURE random_steps_per_kcycle %0d", window_steps * 1000 / (window_end - window_start));

    // every random header, with gaps and back-pressure, counters read under traffic
    offer_gap_percent = 25;
    ready_mode = READY_RANDOM;
    counting = 1;
    fork
      begin
        for (int index = 0; index < random_count; index++) begin
          while (offer_queue.size() >= 4) @(negedge clk);
          if (index % 150 == 0) ready_percent = 30 + random_below(70);
          offer(SET_RANDOM, index);
        end
        wait_drained(20000);
        counting = 0;
      end
      begin
        while (counting) begin
          check_counters();
          repeat (3) refresh_table_word();
          wait_cycles(random_below(100));
        end
      end
    join
    offer_gap_percent = 0;
    ready_mode = READY_HIGH;
    check_counters();
  endtask

  task automatic run_single_flow();
    int modes [0:3];
    load_tables("tests/cases/directed_tables.hex");
    modes[0] = READY_HIGH;
    modes[1] = READY_RANDOM;
    modes[2] = READY_ALTERNATE;
    modes[3] = READY_ONE_IN_THREE;
    ready_percent = 50;
    for (int mode = 0; mode < 4; mode++) begin
      ready_mode = modes[mode];
      for (int copy = 0; copy < 150; copy++) offer(SET_LATENCY, 0);
      wait_drained(5000);
    end
    ready_mode = READY_HIGH;
    for (int copy = 0; copy < 60; copy++) offer(SET_LATENCY, 1);
    ready_mode = READY_RANDOM;
    for (int copy = 0; copy < 60; copy++) offer(SET_LATENCY, 1);
    wait_drained(5000);

    // each lane in turn with its own random headers, filled behind a blocked output and then
    // drained, so every freed queue slot is refilled as soon as its credit returns
    load_tables("tests/cases/random_tables.hex");
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode = READY_LOW;
      for (int index = 0; index < random_count; index++)
        if (lane_of(random_headers[index]) == lane) offer(SET_RANDOM, index);
      wait_cycles(60);
      ready_mode = modes[lane % 4];
      wait_drained(5000);
    end
    ready_mode = READY_HIGH;
    check_counters();
  endtask

  task automatic run_update();
    logic [255:0] new_policy;
    logic [255:0] new_node;
    load_tables("tests/cases/update_tables.hex");
    for (int index = 0; index < 512; index++) table_parts[index] = {4'hF, 76'h0};
    $readmemh("tests/cases/update_new_tables.hex", table_parts);
    new_policy = '0;
    new_node = '0;
    for (int index = 0; index < 16 && table_parts[index][79:76] != 4'hF; index++) begin
      if (table_parts[index][79:76] == 4'(TABLE_POLICY)) new_policy[64 * table_parts[index][75:72] +: 64] = table_parts[index][63:0];
      if (table_parts[index][79:76] == 4'(TABLE_NODE)) new_node[64 * table_parts[index][75:72] +: 64] = table_parts[index][63:0];
    end

    offer_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    fork
      for (int index = 0; index < policy_count; index++) begin
        while (offer_queue.size() >= 4) @(negedge clk);
        offer(SET_POLICY, index);
      end
      begin
        while (count_accepted < 60) @(negedge clk);
        for (int part = 0; part < 3; part++) table_write(TABLE_POLICY, 20, part, new_policy[64 * part +: 64]);
        update_group = 0;
        table_write(TABLE_POLICY, 20, 3, new_policy[255:192]);
        update_group = -1;
      end
    join
    wait_drained(5000);
    if (update_end[0] > 1.0e14) fail("the policy word was not rewritten");

    fork
      for (int index = 0; index < node_count; index++) begin
        while (offer_queue.size() >= 4) @(negedge clk);
        offer(SET_NODE, index);
      end
      begin
        longint start;
        start = count_accepted;
        while (count_accepted < start + 60) @(negedge clk);
        table_write(TABLE_NODE, 8'h40, 0, new_node[63:0]);
        update_group = 1;
        table_write(TABLE_NODE, 8'h40, 1, new_node[127:64]);
        update_group = -1;
      end
    join
    wait_drained(5000);

    // both sets again, while table commands meet the lookups: words that the headers use are read
    // and written unchanged, and words that they never use get new values
    begin
      int table_codes [0:9];
      int addresses [0:9];
      logic [255:0] words [0:9];
      bit traffic_done;
      table_codes[0] = TABLE_NODE;
      addresses[0] = 8'h10;
      table_codes[1] = TABLE_NODE;
      addresses[1] = 8'h11;
      table_codes[2] = TABLE_ROOT;
      addresses[2] = 8'h10;
      table_codes[3] = TABLE_FUNCTION;
      addresses[3] = 8'h90;
      table_codes[4] = TABLE_POLICY;
      addresses[4] = 8'h30;
      table_codes[5] = TABLE_NODE;
      addresses[5] = 8'h40;
      table_codes[6] = TABLE_POLICY;
      addresses[6] = 20;
      table_codes[7] = TABLE_ROOT;
      addresses[7] = 8'hE1;
      table_codes[8] = TABLE_FUNCTION;
      addresses[8] = 1;
      table_codes[9] = TABLE_LANE;
      addresses[9] = 0;
      for (int word = 5; word < 10; word++) read_word(table_codes[word], addresses[word], word, words[word]);
      offer_gap_percent = 10;
      traffic_done = 0;
      fork
        begin
          for (int index = 0; index < 2 * (policy_count + node_count); index++) begin
            while (offer_queue.size() >= 4) @(negedge clk);
            if (index % 2 == 0) offer(SET_POLICY, index / 2 % policy_count);
            else offer(SET_NODE, index / 2 % node_count);
          end
          wait_drained(5000);
          traffic_done = 1;
        end
        while (!traffic_done) begin
          int pick;
          pick = random_below(10);
          if (pick < 5) begin
            words[pick] = {8{random32()}};
            if (table_codes[pick] == TABLE_ROOT || table_codes[pick] == TABLE_FUNCTION) words[pick][255:64] = '0;
            if (table_codes[pick] == TABLE_NODE) words[pick][255:128] = '0;
            write_word(table_codes[pick], addresses[pick], words[pick]);
            expect_word(table_codes[pick], addresses[pick], random_below(LANES), words[pick]);
          end else begin
            expect_word(table_codes[pick], addresses[pick], random_below(LANES), words[pick]);
            write_word(table_codes[pick], addresses[pick], words[pick]);
          end
        end
      join
    end

    offer_gap_percent = 0;
    ready_mode = READY_HIGH;
    expect_word(TABLE_POLICY, 20, 3, new_policy);
    expect_word(TABLE_NODE, 8'h40, 6, new_node);
    $display("policy rewrite: %0d results old, %0d new; node rewrite: %0d old, %0d new", update_old_seen[0],
             update_new_seen[0], update_old_seen[1], update_new_seen[1]);
    if (update_old_seen[0] == 0 || update_new_seen[0] == 0 || update_old_seen[1] == 0 || update_new_seen[1] == 0)
      fail("the rewrites did not fall within the traffic");
    check_counters();
  endtask

  // register map, tables and the row buffer
  task automatic run_tables();
    logic [255:0] word_a;
    logic [255:0] word_b;
    logic [255:0] word_c;
    logic [63:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] ro_addresses [0:4];
    logic [11:0] unmapped [0:11];
    logic [31:0] ro_values [0:4];
    int addresses [0:3];

    // registers
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_LANES, LANES);
    expect_status(0);
    expect_read(REG_CMD_ADDR, 0);
    expect_read(REG_WDATA_LO, 0);
    expect_read(REG_WDATA_HI, 0);
    expect_read(REG_RDATA_LO, 0);
    expect_read(REG_RDATA_HI, 0);
    expect_read(REG_CMD, 0);
    expect_write(REG_CMD_ADDR, 32'hFFFF_FFFF, 0);
    expect_read(REG_CMD_ADDR, CMD_ADDR_MASK);
    expect_write(REG_CMD_ADDR, 32'h0005_2A5C, 0);
    expect_read(REG_CMD_ADDR, 32'h0005_225C);
    expect_write(REG_WDATA_LO, 32'hA5C3_0F96, 0);
    expect_write(REG_WDATA_HI, 32'h5A3C_F069, 0);
    expect_read(REG_WDATA_LO, 32'hA5C3_0F96);
    expect_read(REG_WDATA_HI, 32'h5A3C_F069);
    expect_write(REG_CMD_ADDR | 12'h3, 32'h0000_1234, 0);
    expect_read(REG_CMD_ADDR | 12'h2, 32'h0000_1234);
    expect_read(REG_ID | 12'h1, ID_VALUE);

    ro_addresses[0] = REG_ID;
    ro_addresses[1] = REG_STATUS;
    ro_addresses[2] = REG_LANES;
    ro_addresses[3] = REG_RDATA_LO;
    ro_addresses[4] = REG_RDATA_HI;
    ro_values[0] = ID_VALUE;
    ro_values[1] = 0;
    ro_values[2] = LANES;
    ro_values[3] = 0;
    ro_values[4] = 0;
    for (int index = 0; index < 5; index++) begin
      expect_write(ro_addresses[index], 32'hFFFF_FFFF, 1);
      expect_read(ro_addresses[index], ro_values[index]);
    end
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h02C;
    unmapped[3] = 12'h030;
    unmapped[4] = 12'h034;
    unmapped[5] = 12'h050;
    unmapped[6] = 12'h090;
    unmapped[7] = 12'h110;
    unmapped[8] = 12'h214;
    unmapped[9] = 12'h418;
    unmapped[10] = 12'h810;
    unmapped[11] = 12'hFFC;
    for (int index = 0; index < 12; index++) begin
      expect_read_error(unmapped[index]);
      expect_write(unmapped[index], 32'hDEAD_BEEF, 1);
    end
    expect_read(REG_CMD_ADDR, 32'h0000_1234);
    expect_read(REG_WDATA_LO, 32'hA5C3_0F96);
    expect_read(REG_WDATA_HI, 32'h5A3C_F069);
    expect_status(0);

    // every table and part, read from several lanes
    addresses[0] = 0;
    addresses[1] = 1;
    addresses[2] = 8'h5A;
    addresses[3] = 255;
    for (int index = 0; index < 4; index++) begin
      data = {random32(), random32()};
      table_write(TABLE_ROOT, addresses[index], 0, data);
      expect_table(TABLE_ROOT, addresses[index], 0, index, data);
      expect_table(TABLE_ROOT, addresses[index], 0, 7 - index, data);
      data = {random32(), random32()};
      table_write(TABLE_FUNCTION, addresses[index], 0, data);
      expect_table(TABLE_FUNCTION, addresses[index], 0, index + 4, data);
      word_a = {8{random32()}};
      write_word(TABLE_NODE, addresses[index], word_a);
      expect_word(TABLE_NODE, addresses[index], 7 - index, word_a);
      word_a = {8{random32()}};
      write_word(TABLE_POLICY, addresses[index] % 64, word_a);
      expect_word(TABLE_POLICY, addresses[index] % 64, index * 2, word_a);
    end
    word_a = {8{random32()}};
    write_word(TABLE_POLICY, 63, word_a);
    write_word(TABLE_NODE, 255, word_a);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_word(TABLE_POLICY, 63, lane, word_a);
      expect_word(TABLE_NODE, 255, lane, word_a);
    end
    table_write(TABLE_LANE, 0, 0, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_table(TABLE_LANE, 0, 0, 3, 64'h0000_0000_FFFF_FFFF);
    table_write(TABLE_LANE, 0, 0, 64'h1234_5678_2001_0DB8);
    for (int lane = 0; lane < LANES; lane++) expect_table(TABLE_LANE, 0, 0, lane, 64'h0000_0000_2001_0DB8);
    for (int address = 0; address < 4; address++) expect_table(TABLE_COUNTERS, address, 0, 0, 64'h0);
    expect_status(0);

    // parts are collected, and the word is written once with its last part
    word_a = {8{random32()}};
    word_b = {8{random32()}};
    write_word(TABLE_POLICY, 17, word_a);
    table_write(TABLE_POLICY, 17, 0, word_b[63:0]);
    table_write(TABLE_POLICY, 17, 1, word_b[127:64]);
    expect_word(TABLE_POLICY, 17, 2, word_a);
    data = {random32(), random32()};
    table_write(TABLE_ROOT, 9, 0, data);
    table_write(TABLE_FUNCTION, 9, 0, data);
    table_write(TABLE_LANE, 0, 0, 64'h2001_0DB8);
    expect_table(TABLE_ROOT, 9, 0, 1, data);
    table_write(TABLE_POLICY, 17, 2, word_b[191:128]);
    expect_word(TABLE_POLICY, 17, 5, word_a);
    table_write(TABLE_POLICY, 17, 3, word_b[255:192]);
    expect_status(0);
    expect_word(TABLE_POLICY, 17, 6, word_b);

    // parts in any order, and a repeated part keeps its latest data
    word_c = {8{random32()}};
    table_write(TABLE_POLICY, 18, 2, word_c[191:128]);
    table_write(TABLE_POLICY, 18, 0, word_c[63:0] ^ 64'hFF);
    table_write(TABLE_POLICY, 18, 1, word_c[127:64]);
    table_write(TABLE_POLICY, 18, 0, word_c[63:0]);
    table_write(TABLE_POLICY, 18, 3, word_c[255:192]);
    expect_word(TABLE_POLICY, 18, 0, word_c);

    // a missing part
    word_c = {8{random32()}};
    table_write(TABLE_POLICY, 17, 0, word_c[63:0]);
    table_write(TABLE_POLICY, 17, 2, word_c[191:128]);
    expect_command_error(1, TABLE_POLICY, 17, 3, 0, word_c[255:192], "part 1 missing");
    expect_status(1);
    table_write(TABLE_POLICY, 17, 1, word_c[127:64]);
    expect_command_error(1, TABLE_POLICY, 17, 3, 0, word_c[255:192], "the failed last part cleared the tag");
    expect_word(TABLE_POLICY, 17, 4, word_b);
    expect_command_error(1, TABLE_NODE, 77, 1, 0, 64'h1, "a last part alone");
    expect_command_error(1, TABLE_POLICY, 17, 3, 0, 64'h1, "a last part alone");

    // a last part after parts of another address or table
    word_a = {8{random32()}};
    word_b = {8{random32()}};
    write_word(TABLE_NODE, 33, word_a);
    write_word(TABLE_NODE, 34, word_b);
    table_write(TABLE_NODE, 33, 0, 64'h0123_4567_89AB_CDEF);
    table_write(TABLE_NODE, 34, 0, 64'hFEDC_BA98_7654_3210);
    expect_command_error(1, TABLE_NODE, 33, 1, 0, 64'h1, "the tag names another address");
    expect_command_error(1, TABLE_NODE, 34, 1, 0, 64'h1, "the failed last part cleared the tag");
    table_write(TABLE_NODE, 33, 0, 64'h0123_4567_89AB_CDEF);
    table_write(TABLE_POLICY, 33, 0, 64'h0123_4567_89AB_CDEF);
    expect_command_error(1, TABLE_NODE, 33, 1, 0, 64'h1, "the tag names another table");
    expect_word(TABLE_NODE, 33, 2, word_a);
    expect_word(TABLE_NODE, 34, 3, word_b);
    word_c = {8{random32()}};
    write_word(TABLE_NODE, 33, word_c);
    expect_command_error(1, TABLE_NODE, 33, 1, 0, 64'h1, "a successful last part cleared the tag");
    expect_word(TABLE_NODE, 33, 5, word_c);

    // either reset clears the tag
    table_write(TABLE_NODE, 34, 0, 64'h1111_2222_3333_4444);
    wait_cycles(3);
    core_reset_pulse(20.0);
    settle();
    expect_command_error(1, TABLE_NODE, 34, 1, 0, 64'h5, "a core reset cleared the tag");
    table_write(TABLE_NODE, 34, 0, 64'h1111_2222_3333_4444);
    apb_reset_pulse(40.0);
    expect_read(REG_CMD_ADDR, 0);
    if (apb_waits > 6) fail($sformatf("the first access after the APB reset waited %0d cycles", apb_waits));
    expect_command_error(1, TABLE_NODE, 34, 1, 0, 64'h5, "an APB reset cleared the tag");
    expect_word(TABLE_NODE, 34, 1, word_b);

    // commands that fail
    word_a = {8{random32()}};
    write_word(TABLE_POLICY, 0, word_a);
    write_word(TABLE_POLICY, 5, word_a);
    write_word(TABLE_NODE, 5, word_a);
    table_write(TABLE_ROOT, 5, 0, word_a[63:0]);
    table_write(TABLE_FUNCTION, 5, 0, word_a[127:64]);
    for (int table_code = 6; table_code < 8; table_code++) begin
      expect_command_error(1, table_code, 5, 0, 0, 64'h0, "no such table");
      expect_status(1);
      expect_command_error(0, table_code, 5, 0, 0, 64'h0, "no such table");
    end
    table_write(TABLE_ROOT, 6, 0, 64'h0);
    expect_status(0);
    for (int part = 0; part < 4; part++) expect_command_error(1, TABLE_POLICY, 64, part, 0, 64'h0, "policy word 64");
    for (int part = 0; part < 4; part++) expect_command_error(1, TABLE_POLICY, 69, part, 0, 64'h0, "policy word 69");
    expect_command_error(0, TABLE_POLICY, 64, 0, 0, 64'h0, "policy word 64");
    expect_command_error(0, TABLE_POLICY, 255, 3, 0, 64'h0, "policy word 255");
    expect_command_error(1, TABLE_LANE, 1, 0, 0, 64'h0, "lane register word 1");
    expect_command_error(0, TABLE_LANE, 1, 0, 0, 64'h0, "lane register word 1");
    expect_command_error(1, TABLE_LANE, 0, 1, 0, 64'h0, "lane register part 1");
    expect_command_error(0, TABLE_LANE, 0, 1, 0, 64'h0, "lane register part 1");
    expect_command_error(0, TABLE_COUNTERS, 4, 0, 0, 64'h0, "counter 4");
    expect_command_error(0, TABLE_COUNTERS, 255, 0, 0, 64'h0, "counter 255");
    expect_command_error(0, TABLE_COUNTERS, 0, 1, 0, 64'h0, "counter part 1");
    expect_command_error(1, TABLE_COUNTERS, 0, 0, 0, 64'h5, "write to a counter");
    expect_command_error(1, TABLE_COUNTERS, 3, 0, 0, 64'h5, "write to a counter");
    for (int part = 1; part < 4; part++) begin
      expect_command_error(1, TABLE_ROOT, 5, part, 0, 64'h0, "root part beyond 0");
      expect_command_error(1, TABLE_FUNCTION, 5, part, 0, 64'h0, "function part beyond 0");
      expect_command_error(0, TABLE_ROOT, 5, part, 0, 64'h0, "root part beyond 0");
      expect_command_error(0, TABLE_FUNCTION, 5, part, 0, 64'h0, "function part beyond 0");
    end
    for (int part = 2; part < 4; part++) begin
      expect_command_error(1, TABLE_NODE, 5, part, 0, 64'h0, "node part beyond 1");
      expect_command_error(0, TABLE_NODE, 5, part, 0, 64'h0, "node part beyond 1");
    end
    expect_status(1);
    for (int lane = 0; lane < LANES; lane += 7) begin
      expect_word(TABLE_POLICY, 0, lane, word_a);
      expect_word(TABLE_POLICY, 5, lane, word_a);
      expect_word(TABLE_NODE, 5, lane, word_a);
      expect_table(TABLE_ROOT, 5, 0, lane, word_a[63:0]);
      expect_table(TABLE_FUNCTION, 5, 0, lane, word_a[127:64]);
      expect_table(TABLE_LANE, 0, 0, lane, 64'h2001_0DB8);
    end
    for (int address = 0; address < 4; address++) expect_table(TABLE_COUNTERS, address, 0, 0, 64'h0);
    expect_status(0);

    // words at addresses one bit apart in every table, written out of order, and looked up on every lane
    load_tables_shuffled("tests/cases/alias_tables.hex");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int index = 0; index < alias_count; index++) offer(SET_ALIAS, index);
    wait_drained(5000);
    ready_mode = READY_HIGH;
    check_counters();
  endtask

  // resets
  task automatic run_core_reset();
    real fractions [0:4];
    int reset_lanes [0:3];
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] data;
    logic [31:0] read_value;
    bit slave_error;
    bit in_window;
    fractions[0] = 0.13;
    fractions[1] = 0.41;
    fractions[2] = 0.5;
    fractions[3] = 0.77;
    fractions[4] = 0.93;
    load_tables("tests/cases/random_tables.hex");
    old_value = {random32(), random32()};
    table_write(TABLE_FUNCTION, 201, 0, old_value);
    start_traffic(20, READY_RANDOM, 70);

    for (int iteration = 0; iteration < 10; iteration++) begin
      // registers for a write of function word 201, which the core reset keeps
      new_value = {random32(), random32()};
      expect_write(REG_CMD_ADDR, command_address(TABLE_FUNCTION, 201, 0, 0), 0);
      expect_write(REG_WDATA_LO, new_value[31:0], 0);
      expect_write(REG_WDATA_HI, new_value[63:32], 0);
      wait_cycles(30 + random_below(200));
      @(posedge clk);
      #(period_ns * fractions[iteration % 5]);

      if (iteration % 4 == 3) begin
        // accesses inside a long reset end at once with PSLVERR
        fork
          core_reset_pulse(150.0);
          begin
            logic [11:0] addresses [0:5];
            logic [31:0] values [0:5];
            bit writes [0:5];
            addresses[0] = REG_ID;
            writes[0] = 0;
            values[0] = 0;
            addresses[1] = REG_WDATA_HI;
            writes[1] = 1;
            values[1] = ~new_value[63:32];
            addresses[2] = REG_CMD;
            writes[2] = 1;
            values[2] = 1;
            addresses[3] = REG_STATUS;
            writes[3] = 0;
            values[3] = 0;
            addresses[4] = REG_CMD_ADDR;
            writes[4] = 1;
            values[4] = command_address(TABLE_ROOT, 0, 0, 0);
            addresses[5] = REG_WDATA_LO;
            writes[5] = 1;
            values[5] = ~new_value[31:0];
            #(25.0);
            for (int access = 0; access < 6; access++) begin
              apb_access(writes[access], addresses[access], values[access], read_value, slave_error);
              if (!slave_error || apb_waits != 0)
                fail($sformatf("access to %03x during a core reset ended after %0d waits %s", addresses[access],
                               apb_waits, slave_error ? "with PSLVERR" : "without PSLVERR"));
            end
          end
        join
      end else begin
        core_reset_pulse(20.0);
      end

      // an access in the first cycle after the release
      case (iteration % 3)
        0: begin
          apb_read(REG_ID, read_value, slave_error);
          in_window = apb_start_time - reset_rise_time < 20.0;
          if (!slave_error && read_value !== ID_VALUE) fail("ID read wrong after a core reset");
          if (slave_error && !in_window) fail("ID read after a core reset ended with PSLVERR");
          settle();
        end
        1: begin
          apb_write(REG_WDATA_LO, ~new_value[31:0], slave_error);
          in_window = apb_start_time - reset_rise_time < 20.0;
          if (slave_error && !in_window) fail("write after a core reset ended with PSLVERR");
          settle();
          expect_read(REG_WDATA_LO, slave_error ? new_value[31:0] : ~new_value[31:0]);
        end
        default: begin
          apb_write(REG_CMD, 1, slave_error);
          in_window = apb_start_time - reset_rise_time < 20.0;
          if (slave_error && !in_window) fail("table write after a core reset ended with PSLVERR");
          settle();
          for (int lane = 0; lane < LANES; lane++)
            expect_table(TABLE_FUNCTION, 201, 0, lane, slave_error ? old_value : new_value);
          if (!slave_error) old_value = new_value;
        end
      endcase
      if (iteration % 3 != 2) begin
        expect_read(REG_CMD_ADDR, command_address(TABLE_FUNCTION, 201, 0, 0));
        expect_read(REG_WDATA_HI, new_value[63:32]);
      end
      if (iteration % 3 == 0) expect_read(REG_WDATA_LO, new_value[31:0]);
      settle();
    end
    stop_traffic();

    // a core reset in six consecutive cycles of a six-step header's loop, on four lanes, then four
    // headers for every lane with the output blocked: all must be taken, and only their results leave
    reset_lanes = '{0, 3, 4, 6};
    foreach (reset_lanes[pick]) begin
      for (int offset = 0; offset < 6; offset++) begin
        logic [31:0] handle;
        longint fill_start;
        handle = next_handle;
        offer(SET_LANES, reset_lanes[pick]);
        while (!handle_state.exists(handle)) @(negedge clk);
        while (cycle < handle_accept_cycle[handle] + 8 + offset) @(posedge clk);
        #(period_ns * (0.15 + 0.13 * offset));
        core_reset_pulse(20.0);

        ready_mode = READY_LOW;
        fill_start = cycle;
        for (int copy = 0; copy < 4; copy++)
          for (int lane = 0; lane < LANES; lane++) offer(SET_LANES, lane);
        while ((offer_active || offer_queue.size() > 0) && cycle < fill_start + 70) @(negedge clk);
        if (offer_active || offer_queue.size() > 0)
          fail($sformatf("%0d of four headers for each lane still wait %0d cycles after a core reset",
                         offer_queue.size() + (offer_active ? 1 : 0), cycle - fill_start));
        wait_cycles(40);
        ready_mode = READY_HIGH;
        wait_drained(1000);
      end
    end
    check_counters();
  endtask

  task automatic run_apb_reset();
    logic [63:0] root_zero;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] data;
    logic [63:0] lane_zero;
    logic [31:0] read_value;
    bit slave_error;
    real delays [0:5];
    delays[0] = 3.1;
    delays[1] = 8.7;
    delays[2] = 14.2;
    delays[3] = 19.9;
    delays[4] = 27.3;
    delays[5] = 36.1;
    load_tables("tests/cases/random_tables.hex");
    table_read(TABLE_ROOT, 0, 0, 0, root_zero);
    old_value = {random32(), random32()};
    table_write(TABLE_FUNCTION, 202, 0, old_value);
    start_traffic(15, READY_RANDOM, 75);

    // idle, then in the middle of a register write
    for (int iteration = 0; iteration < 4; iteration++) begin
      expect_write(REG_CMD_ADDR, 32'h0003_1234, 0);
      expect_write(REG_WDATA_HI, 32'hFFFF_FFFF, 0);
      if (iteration == 0) begin
        wait_cycles(37);
        apb_reset_pulse(40.0);
      end else begin
        fork
          expect_write(REG_WDATA_LO, 32'h1357_9BDF, 0);
          begin
            @(posedge apb_pclk);
            #(0.9 + 2.3 * iteration);
            apb_reset_pulse(40.0);
          end
        join
      end
      expect_read(REG_CMD_ADDR, 0);
      if (apb_waits > 6) fail($sformatf("the first access after the APB reset waited %0d cycles", apb_waits));
      expect_read(REG_WDATA_LO, 0);
      expect_read(REG_WDATA_HI, 0);
      expect_read(REG_RDATA_LO, 0);
      expect_read(REG_RDATA_HI, 0);
      expect_status(0);
      wait_cycles(50);
    end

    // in the middle of table commands
    for (int iteration = 0; iteration < 8; iteration++) begin
      int setups_before;
      bit reading;
      reading = iteration >= 6;
      new_value = {random32(), random32()};
      expect_write(REG_CMD_ADDR, reading ? command_address(TABLE_FUNCTION, 202, 0, 3)
                                         : command_address(TABLE_FUNCTION, 202, 0, 0), 0);
      expect_write(REG_WDATA_LO, new_value[31:0], 0);
      expect_write(REG_WDATA_HI, new_value[63:32], 0);
      setups_before = apb_setup_count;
      fork
        apb_write(REG_CMD, reading ? 0 : 1, slave_error);
        begin
          wait (apb_setup_count > setups_before);
          #(delays[iteration % 6]);
          apb_reset_pulse(40.0);
        end
      join
      apb_read(REG_STATUS, read_value, slave_error);
      if (apb_waits > 6) fail($sformatf("the first access after the APB reset waited %0d cycles", apb_waits));
      if (slave_error) fail("STATUS read after the APB reset ended with PSLVERR");
      else if (read_value[0] !== 1'b0) fail("STATUS shows a failed command after the APB reset");
      repeat (20) @(posedge apb_pclk);
      expect_read(REG_RDATA_LO, 0);
      expect_read(REG_RDATA_HI, 0);
      expect_read(REG_CMD_ADDR, 0);
      table_read(TABLE_FUNCTION, 202, 0, 0, lane_zero);
      if (lane_zero !== old_value && (reading || lane_zero !== new_value))
        fail($sformatf("function word 202 reads %016x after an APB reset, neither old nor new", lane_zero));
      for (int lane = 1; lane < LANES; lane++) expect_table(TABLE_FUNCTION, 202, 0, lane, lane_zero);
      old_value = lane_zero;
      expect_table(TABLE_ROOT, 0, 0, iteration % LANES, root_zero);
    end
    stop_traffic();

    // STATUS as the first access after an idle APB reset, its setup phase in the first to the
    // seventh apb_pclk cycle after the release
    for (int lag = 0; lag <= 6; lag++) begin
      repeat (50) @(posedge apb_pclk);
      apb_reset_pulse(40.0);
      repeat (lag) @(posedge apb_pclk);
      apb_read(REG_STATUS, read_value, slave_error);
      if (slave_error)
        fail($sformatf("STATUS read ended with PSLVERR as the first access, %0d cycles after an idle APB reset", lag));
      else if (read_value !== 32'h0)
        fail($sformatf("STATUS reads %08x as the first access, %0d cycles after an idle APB reset", read_value, lag));
      if (apb_waits > 6) fail($sformatf("the first access after the APB reset waited %0d cycles", apb_waits));
    end
    check_counters();
  endtask

  // a table command hit by a reset in each cycle of its crossing
  task automatic measure_command(output real duration);
    expect_write(REG_CMD_ADDR, command_address(TABLE_ROOT, 6, 0, 0), 0);
    expect_write(REG_CMD, 0, 0);
    duration = apb_end_time - apb_start_time;
    $display("a table read command takes %0.1f ns from its setup phase", duration);
  endtask

  // registers for a last part that the row buffer rejects, with new data each time
  task automatic stage_rejected_part(input int table_code, input int address);
    if (table_code == TABLE_POLICY) table_write(TABLE_POLICY, address + 1, 0, {random32(), random32()});
    expect_write(REG_CMD_ADDR, command_address(table_code, address, parts_of(table_code) - 1, 0), 0);
    expect_write(REG_WDATA_LO, random32(), 0);
    expect_write(REG_WDATA_HI, random32(), 0);
  endtask

  // a rejected last part with rst_n falling `delay` ns after its setup phase
  task automatic rejected_core_reset(input int table_code, input int address, input real delay);
    string name;
    string error_text;
    int setups_before;
    bit slave_error;
    logic [31:0] status;
    name = table_code == TABLE_NODE ? "node part 1" : "policy part 3";
    stage_rejected_part(table_code, address);
    setups_before = apb_setup_count;
    fork
      apb_write(REG_CMD, 1, slave_error);
      begin
        wait (apb_setup_count > setups_before);
        #(delay);
        core_reset_pulse(20.0);
      end
    join
    if (!slave_error)
      fail($sformatf("a rejected %s ended without PSLVERR, rst_n fell %0.1f ns after its setup phase", name, delay));
    settle();
    apb_read(REG_STATUS, status, slave_error);
    error_text = "";
    if (slave_error) error_text = " with PSLVERR";
    if (slave_error || status !== 32'h1)
      fail($sformatf("STATUS reads %08x%s after a rejected %s hit by a core reset %0.1f ns in", status, error_text,
                     name, delay));
  endtask

  task automatic run_command_core_reset();
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] data;
    logic [255:0] node_old;
    logic [255:0] policy_old;
    bit slave_error;
    real duration;
    real delay;
    int iteration;
    int failed;
    int mixed;
    int setups_before;
    load_tables("tests/cases/random_tables.hex");
    old_value = {random32(), random32()};
    table_write(TABLE_FUNCTION, 200, 0, old_value);
    node_old = {8{random32()}};
    write_word(TABLE_NODE, 8'h10, node_old);
    measure_command(duration);
    start_traffic(50, READY_RANDOM, 80);

    iteration = 0;
    failed = 0;
    mixed = 0;
    for (delay = 0.3; delay < duration + 4.0; delay = delay + 1.3) begin
      bit node_part;
      node_part = iteration % 2 == 1;
      new_value = {random32(), random32()};
      if (node_part) expect_write(REG_CMD_ADDR, command_address(TABLE_NODE, 8'h10, 0, 0), 0);
      else expect_write(REG_CMD_ADDR, command_address(TABLE_FUNCTION, 200, 0, 0), 0);
      expect_write(REG_WDATA_LO, new_value[31:0], 0);
      expect_write(REG_WDATA_HI, new_value[63:32], 0);
      setups_before = apb_setup_count;
      fork
        apb_write(REG_CMD, 1, slave_error);
        begin
          wait (apb_setup_count > setups_before);
          #(delay);
          core_reset_pulse(20.0);
        end
      join
      if (reset_fall_time < apb_end_time && !slave_error && apb_end_time - reset_fall_time > 20.0)
        fail($sformatf("a table write ended without PSLVERR %0.1f ns after a core reset", apb_end_time - reset_fall_time));
      if (slave_error) failed = failed + 1;
      settle();
      expect_status({31'h0, slave_error});

      if (node_part) begin
        expect_command_error(1, TABLE_NODE, 8'h10, 1, 0, 64'h0, "a core reset cleared the tag");
        expect_word(TABLE_NODE, 8'h10, iteration % LANES, node_old);
      end else begin
        int new_lanes;
        new_lanes = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          table_read(TABLE_FUNCTION, 200, 0, lane, data);
          if (data === new_value) new_lanes = new_lanes + 1;
          else if (data !== old_value || !slave_error)
            fail($sformatf("function word 200 in lane %0d reads %016x after a %s write hit by a core reset %0.1f ns in",
                           lane, data, slave_error ? "failed" : "completed", delay));
        end
        if (new_lanes != 0 && new_lanes != LANES) mixed = mixed + 1;
        if (new_lanes != 0) begin
          old_value = {random32(), random32()};
          table_write(TABLE_FUNCTION, 200, 0, old_value);
        end
      end
      iteration = iteration + 1;
    end
    $display("%0d table writes hit by a core reset, %0d ended with PSLVERR, %0d left lanes different", iteration,
             failed, mixed);
    if (failed == 0) fail("no table write hit by a core reset ended with PSLVERR");
    stop_traffic();

    // rejected last parts, a node part 1 with no part 0 and a policy part 3 whose tag names word 31.
    // Tables survive the core reset, so the words are read back once after every case.
    node_old = {8{random32()}};
    write_word(TABLE_NODE, 8'h60, node_old);
    policy_old = {8{random32()}};
    write_word(TABLE_POLICY, 30, policy_old);
    stage_rejected_part(TABLE_NODE, 8'h60);
    expect_write(REG_CMD, 1, 1);
    duration = apb_end_time - apb_start_time;
    stage_rejected_part(TABLE_POLICY, 30);
    expect_write(REG_CMD, 1, 1);
    if (apb_end_time - apb_start_time > duration) duration = apb_end_time - apb_start_time;
    iteration = 0;
    for (delay = 0.0; delay < duration + 1.0; delay = delay + 1.0) begin
      rejected_core_reset(TABLE_NODE, 8'h60, delay);
      rejected_core_reset(TABLE_POLICY, 30, delay);
      iteration = iteration + 1;
    end
    $display("%0d rejected node and policy last parts each hit by a core reset, 1 ns apart over a %0.1f ns command",
             iteration, duration);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_word(TABLE_NODE, 8'h60, lane, node_old);
      expect_word(TABLE_POLICY, 30, lane, policy_old);
    end
    check_counters();
  endtask

  task automatic run_command_apb_reset();
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] lane_zero;
    logic [63:0] root_zero;
    logic [31:0] read_value;
    bit slave_error;
    real duration;
    real delay;
    int iteration;
    int written;
    int setups_before;
    load_tables("tests/cases/random_tables.hex");
    table_read(TABLE_ROOT, 0, 0, 0, root_zero);
    old_value = {random32(), random32()};
    table_write(TABLE_FUNCTION, 202, 0, old_value);
    measure_command(duration);
    start_traffic(20, READY_RANDOM, 75);

    iteration = 0;
    written = 0;
    for (delay = 0.45; delay < duration + 3.0; delay = delay + 1.7) begin
      new_value = {random32(), random32()};
      expect_write(REG_CMD_ADDR, command_address(TABLE_FUNCTION, 202, 0, 0), 0);
      expect_write(REG_WDATA_LO, new_value[31:0], 0);
      expect_write(REG_WDATA_HI, new_value[63:32], 0);
      setups_before = apb_setup_count;
      fork
        apb_write(REG_CMD, 1, slave_error);
        begin
          wait (apb_setup_count > setups_before);
          #(delay);
          apb_reset_pulse(40.0);
        end
      join

      apb_read(REG_CMD_ADDR, read_value, slave_error);
      if (apb_waits > 6) fail($sformatf("the first access after the APB reset waited %0d cycles", apb_waits));
      if (slave_error || read_value !== 0) fail("CMD_ADDR is not cleared after the APB reset");
      expect_status(0);
      repeat (20) @(posedge apb_pclk);
      expect_read(REG_RDATA_LO, 0);
      expect_read(REG_RDATA_HI, 0);
      table_read(TABLE_FUNCTION, 202, 0, 0, lane_zero);
      if (lane_zero !== old_value && lane_zero !== new_value)
        fail($sformatf("function word 202 reads %016x after an APB reset, neither old nor new", lane_zero));
      for (int lane = 1; lane < LANES; lane++) expect_table(TABLE_FUNCTION, 202, 0, lane, lane_zero);
      if (lane_zero === new_value) written = written + 1;
      old_value = lane_zero;
      expect_table(TABLE_ROOT, 0, 0, iteration % LANES, root_zero);
      iteration = iteration + 1;
    end
    $display("%0d table writes hit by an APB reset, %0d took effect in every lane", iteration, written);
    stop_traffic();
    check_counters();
  endtask

  task automatic run_both_resets();
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] data;
    logic [63:0] root_zero;
    logic [31:0] read_value;
    bit slave_error;
    int setups_before;
    load_tables("tests/cases/random_tables.hex");
    table_read(TABLE_ROOT, 0, 0, 0, root_zero);
    old_value = {random32(), random32()};
    table_write(TABLE_FUNCTION, 203, 0, old_value);
    start_traffic(10, READY_RANDOM, 60);

    for (int iteration = 0; iteration < 9; iteration++) begin
      new_value = {random32(), random32()};
      expect_write(REG_CMD_ADDR, command_address(TABLE_FUNCTION, 203, 0, 0), 0);
      expect_write(REG_WDATA_LO, new_value[31:0], 0);
      expect_write(REG_WDATA_HI, new_value[63:32], 0);
      wait_cycles(random_below(100));
      setups_before = apb_setup_count;
      fork
        apb_write(REG_CMD, 1, slave_error);
        begin
          wait (apb_setup_count > setups_before);
          #(1.1 + 3.7 * iteration);
          case (iteration % 3)
            0: begin
              assert_apb_reset();
              assert_core_reset();
              #(40.0);
              release_apb_reset();
              release_core_reset();
            end
            1: begin
              assert_core_reset();
              #(3.3);
              assert_apb_reset();
              #(40.0);
              release_core_reset();
              #(4.1);
              release_apb_reset();
            end
            default: begin
              assert_apb_reset();
              #(2.1);
              assert_core_reset();
              #(40.0);
              release_apb_reset();
              #(6.6);
              release_core_reset();
            end
          endcase
        end
      join

      // the first access after both releases
      apb_read(REG_ID, read_value, slave_error);
      if (apb_waits > 6) fail($sformatf("the first access after the resets waited %0d cycles", apb_waits));
      if (!slave_error && read_value !== ID_VALUE) fail("ID read wrong after both resets");
      if (slave_error && apb_start_time - reset_rise_time >= 20.0) fail("ID read after both resets ended with PSLVERR");
      settle();
      expect_read(REG_CMD_ADDR, 0);
      expect_read(REG_WDATA_LO, 0);
      expect_status(0);
      for (int lane = 0; lane < LANES; lane++) begin
        table_read(TABLE_FUNCTION, 203, 0, lane, data);
        if (data !== old_value && data !== new_value)
          fail($sformatf("function word 203 in lane %0d reads %016x after both resets", lane, data));
      end
      old_value = {random32(), random32()};
      table_write(TABLE_FUNCTION, 203, 0, old_value);
      expect_table(TABLE_ROOT, 0, 0, iteration % LANES, root_zero);
    end
    stop_traffic();
    check_counters();
  endtask

  // run
  initial begin
    int value;
    real timeout_us;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", value)) seed = value;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    update_start[0] = 1.0e15;
    update_start[1] = 1.0e15;
    update_end[0] = 1.0e15;
    update_end[1] = 1.0e15;
    for (int lane = 0; lane < LANES; lane++) lane_in_flight[lane] = 0;
    timeout_us = test_name == "tables" ? 200.0 : 100.0;
    fork
      begin
        #(timeout_us * 1000.0);
        fail_stalled($sformatf("watchdog: test %s still running after %0.0f us", test_name, timeout_us));
      end
    join_none

    load_cases();
    power_up();
    case (test_name)
      "directed": run_directed();
      "tables": run_tables();
      "workload": run_workload();
      "random": run_random();
      "single_flow": run_single_flow();
      "update": run_update();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "cmd_core_reset": run_command_core_reset();
      "cmd_apb_reset": run_command_apb_reset();
      "both_resets": run_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained(5000);
    $display("handles delivered %0d, discarded by resets %0d, most in flight %0d, cycles %0d",
             total_delivered, total_discarded, max_in_flight, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    $finish;
  end

endmodule
