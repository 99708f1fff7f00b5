module func_rewrite (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         finish,
  input  logic         finish_lookup,
  input  logic [3:0]   finish_drop,
  input  logic [4:0]   finish_steps,
  input  logic [639:0] finish_header,
  input  logic [39:0]  function_data,
  output logic         result_valid,
  output logic [688:0] result_data
);

  localparam logic [3:0] DROP = 4'd3;
  localparam logic [3:0] ADMIN = 4'd5;
  localparam logic [3:0] BAD_BEHAVIOR = 4'd6;

  logic         stage_clk;
  logic         valid_q;
  logic         lookup_q;
  logic [3:0]   drop_q;
  logic [4:0]   steps_q;
  logic [639:0] header_q;
  logic [3:0]   behavior;
  logic [19:0]  adjacency;
  logic [15:0]  vrf;
  logic [3:0]   drop;

  // function read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end
    else begin
      valid_q <= finish;
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    lookup_q <= finish_lookup;
    drop_q <= finish_drop;
    steps_q <= finish_steps;
    header_q <= finish_header;
  end

  // rewrite
  // the function word is read only when lookup_q is set, so it is never used otherwise
  always_comb begin
    behavior = 4'd0;
    adjacency = 20'd0;
    vrf = 16'd0;
    drop = drop_q;
    if (lookup_q) begin
      behavior = function_data[3:0];
      if (function_data[3:0] < DROP) begin
        adjacency = function_data[23:4];
        vrf = function_data[39:24];
      end
      else if (function_data[3:0] == DROP) begin
        drop = ADMIN;
      end
      else begin
        drop = BAD_BEHAVIOR;
      end
    end
  end

  assign result_valid = valid_q;
  assign result_data = {steps_q, drop, behavior, vrf, adjacency, header_q};

endmodule
