module sid_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         hdr_valid,
  input  logic [639:0] hdr_data,
  output logic         hdr_credit,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_table,
  input  logic [7:0]   cfg_addr,
  input  logic [1:0]   cfg_word,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [63:0]  cfg_rdata,
  output logic         res_valid,
  output logic [703:0] res_data,
  input  logic         res_ack
);

  logic         lane_rst_n;
  logic [31:0]  locator_block;

  logic         packed_nonempty;
  logic [511:0] packed_entries;
  logic [7:0]   packed_segments_left;
  logic         head_ready;
  logic         head_empty_policy;
  logic [639:0] head_data;
  logic         pop;

  logic         root_lookup;
  logic [7:0]   root_lookup_address;
  logic         node_lookup;
  logic [7:0]   node_lookup_address;
  logic         policy_lookup;
  logic         room;
  logic         finish;
  logic         finish_lookup;
  logic [7:0]   finish_index;
  logic [3:0]   finish_drop;
  logic [4:0]   finish_steps;
  logic [639:0] finish_header;
  logic         result_valid;
  logic [688:0] result_data;

  logic         root_enable;
  logic         root_write;
  logic [7:0]   root_address;
  logic [63:0]  root_write_data;
  logic [63:0]  root_read_data;
  logic         node_enable;
  logic         node_write;
  logic [7:0]   node_address;
  logic [127:0] node_write_data;
  logic [127:0] node_read_data;
  logic         function_enable;
  logic         function_write;
  logic [7:0]   function_address;
  logic [63:0]  function_write_data;
  logic [63:0]  function_read_data;
  logic         policy_enable;
  logic         policy_write;
  logic [5:0]   policy_address;
  logic [255:0] policy_write_data;
  logic [255:0] policy_read_data;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // reset from the top, registered at the port
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // input queue and headend packing
  // the policy read is addressed straight from the port and lands in the queue entry a cycle later
  assign policy_lookup = hdr_valid & hdr_data[552];

  headend_compress u_headend (
    .policy_word          (policy_read_data),
    .nonempty             (packed_nonempty),
    .packed_entries       (packed_entries),
    .packed_segments_left (packed_segments_left)
  );

  lane_queue u_queue (
    .clk                  (clk),
    .rst_n                (lane_rst_n),
    .scan_en              (scan_en),
    .hdr_valid            (hdr_valid),
    .hdr_data             (hdr_data),
    .hdr_credit           (hdr_credit),
    .packed_nonempty      (packed_nonempty),
    .packed_entries       (packed_entries),
    .packed_segments_left (packed_segments_left),
    .head_ready           (head_ready),
    .head_empty_policy    (head_empty_policy),
    .head_data            (head_data),
    .pop                  (pop)
  );

  // usid loop
  usid_loop u_loop (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .locator_block     (locator_block),
    .head_ready        (head_ready),
    .head_empty_policy (head_empty_policy),
    .head_data         (head_data),
    .pop               (pop),
    .root_lookup       (root_lookup),
    .root_address      (root_lookup_address),
    .root_data         (root_read_data[19:0]),
    .node_lookup       (node_lookup),
    .node_address      (node_lookup_address),
    .node_data         (node_read_data),
    .room              (room),
    .finish            (finish),
    .finish_lookup     (finish_lookup),
    .finish_index      (finish_index),
    .finish_drop       (finish_drop),
    .finish_steps      (finish_steps),
    .finish_header     (finish_header)
  );

  // function lookup and output buffer
  func_rewrite u_rewrite (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .finish        (finish),
    .finish_lookup (finish_lookup),
    .finish_drop   (finish_drop),
    .finish_steps  (finish_steps),
    .finish_header (finish_header),
    .function_data (function_read_data[39:0]),
    .result_valid  (result_valid),
    .result_data   (result_data)
  );

  lane_output u_output (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .push      (result_valid),
    .push_data (result_data),
    .res_ack   (res_ack),
    .res_valid (res_valid),
    .res_data  (res_data[688:0]),
    .room      (room)
  );

  assign res_data[703:689] = 15'd0;

  // table access
  lane_tables u_tables (
    .clk                     (clk),
    .rst_n                   (lane_rst_n),
    .scan_en                 (scan_en),
    .cfg_valid               (cfg_valid),
    .cfg_write               (cfg_write),
    .cfg_table               (cfg_table),
    .cfg_addr                (cfg_addr),
    .cfg_word                (cfg_word),
    .cfg_wdata               (cfg_wdata),
    .cfg_done                (cfg_done),
    .cfg_rdata               (cfg_rdata),
    .locator_block           (locator_block),
    .root_lookup             (root_lookup),
    .root_lookup_address     (root_lookup_address),
    .node_lookup             (node_lookup),
    .node_lookup_address     (node_lookup_address),
    .function_lookup         (finish & finish_lookup),
    .function_lookup_address (finish_index),
    .policy_lookup           (policy_lookup),
    .policy_lookup_address   (hdr_data[558:553]),
    .root_enable             (root_enable),
    .root_write              (root_write),
    .root_address            (root_address),
    .root_write_data         (root_write_data),
    .root_read_data          (root_read_data),
    .node_enable             (node_enable),
    .node_write              (node_write),
    .node_address            (node_address),
    .node_write_data         (node_write_data),
    .node_read_data          (node_read_data),
    .function_enable         (function_enable),
    .function_write          (function_write),
    .function_address        (function_address),
    .function_write_data     (function_write_data),
    .function_read_data      (function_read_data),
    .policy_enable           (policy_enable),
    .policy_write            (policy_write),
    .policy_address          (policy_address),
    .policy_write_data       (policy_write_data),
    .policy_read_data        (policy_read_data)
  );

  // tables
  sram_256x64 u_root_table (
    .clk        (clk),
    .enable     (root_enable),
    .write      (root_write),
    .address    (root_address),
    .write_data (root_write_data),
    .read_data  (root_read_data)
  );

  sram_256x128 u_node_table (
    .clk        (clk),
    .enable     (node_enable),
    .write      (node_write),
    .address    (node_address),
    .write_data (node_write_data),
    .read_data  (node_read_data)
  );

  sram_256x64 u_function_table (
    .clk        (clk),
    .enable     (function_enable),
    .write      (function_write),
    .address    (function_address),
    .write_data (function_write_data),
    .read_data  (function_read_data)
  );

  sram_64x256 u_policy_table (
    .clk        (clk),
    .enable     (policy_enable),
    .write      (policy_write),
    .address    (policy_address),
    .write_data (policy_write_data),
    .read_data  (policy_read_data)
  );

endmodule
