module merge_row #(
  parameter int ROW_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [ROW_LANES-1:0]        res_valid,
  input  logic [ROW_LANES-1:0][703:0] res_data,
  output logic [ROW_LANES-1:0]        res_ack,
  output logic                        head_valid,
  output logic [703:0]                head_data,
  input  logic                        pop
);

  localparam int INDEX_BITS = $clog2(ROW_LANES);

  logic [ROW_LANES-1:0]  grant_q;
  logic [ROW_LANES-1:0]  grant_old_q;
  logic [ROW_LANES-1:0]  eligible;
  logic [ROW_LANES-1:0]  grant_next;
  logic [INDEX_BITS-1:0] last_q;
  logic [INDEX_BITS-1:0] pick;
  logic [ROW_LANES-1:0]  after_last;
  logic [ROW_LANES-1:0]  candidates;
  logic                  found;
  logic [1:0]            count_q;
  logic [1:0]            count_next;
  logic                  write;
  logic                  write_slot_q;
  logic                  read_slot_q;
  logic [703:0]          merged;
  logic [703:0]          slot0_q;
  logic [703:0]          slot1_q;
  logic                  slot0_clk;
  logic                  slot1_clk;

  // a granted lane keeps its result until res_ack has reached its output
  // register two edges later, so it sits out the next two grants
  assign eligible = res_valid & ~grant_q & ~grant_old_q;

  // round robin, lanes after the last grant first
  assign after_last = eligible & ~((ROW_LANES'(2) << last_q) - ROW_LANES'(1));
  assign candidates = (after_last != '0) ? after_last : eligible;
  assign found = candidates != '0;

  always_comb begin
    pick = '0;
    for (int index = ROW_LANES - 1; index >= 0; index--) begin
      if (candidates[index]) begin
        pick = INDEX_BITS'(index);
      end
    end
  end

  // the row buffer must have a slot for every grant in flight
  assign write = |grant_q;
  assign count_next = count_q + {1'b0, write} - {1'b0, pop};

  always_comb begin
    grant_next = '0;
    if (found && count_next != 2'd2) begin
      grant_next[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      grant_old_q <= '0;
      last_q <= '0;
      count_q <= 2'd0;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
    end else begin
      grant_q <= grant_next;
      grant_old_q <= grant_q;
      if (|grant_next) begin
        last_q <= pick;
      end
      count_q <= count_next;
      if (write) begin
        write_slot_q <= !write_slot_q;
      end
      if (pop) begin
        read_slot_q <= !read_slot_q;
      end
    end
  end

  assign res_ack = grant_q;

  // merge chain along the row
  always_comb begin
    merged = '0;
    for (int index = 0; index < ROW_LANES; index++) begin
      merged = merged | (res_data[index] & {704{grant_q[index]}});
    end
  end

  // row buffer
  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (write & !write_slot_q),
    .scan_en     (scan_en),
    .gated_clk   (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (write & write_slot_q),
    .scan_en     (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_q <= merged;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_q <= merged;
  end

  assign head_valid = count_q != 2'd0;
  assign head_data = read_slot_q ? slot1_q : slot0_q;

endmodule
