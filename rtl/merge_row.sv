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
  output logic [1:0]                  count_next,
  input  logic                        pop,
  input  logic                        pop_next
);

  localparam int INDEX_BITS = $clog2(ROW_LANES);
  localparam int GROUPS = 704 / 64;

  logic [ROW_LANES-1:0]  grant_q;
  logic [ROW_LANES-1:0]  grant_old_q;
  logic [ROW_LANES-1:0]  eligible;
  logic [ROW_LANES-1:0]  grant_next;
  // kept binary, because fsm recoding leaves flops without the register's name for placement
  (* fsm_encoding = "none" *)
  logic [INDEX_BITS-1:0] last_q;
  logic [INDEX_BITS-1:0] pick;
  logic [ROW_LANES-1:0]  after_last;
  logic [ROW_LANES-1:0]  candidates;
  logic                  found;
  logic [1:0]            count_q;
  logic [1:0]            grant_count_q;
  logic [1:0]            grant_count_next;
  logic                  grant_room;
  logic                  grant_pop_q;
  logic                  write;
  logic                  write_count_q;
  logic                  write_slot_q;
  logic                  read_slot_q;
  logic [703:0]          merged;
  logic [703:0]          slot0_q;
  logic [703:0]          slot1_q;
  logic                  slot0_clk;
  logic                  slot1_clk;
  logic [ROW_LANES-1:0][GROUPS-1:0] grant_copy_q;
  logic [ROW_LANES-1:0][703:0]      selected;
  // kept, so each stage stays a net of its own and abc cannot rebalance the chain into a tree
  (* keep *)
  logic [ROW_LANES-1:0][703:0]      chain;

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

  // the row buffer must have a slot for every grant in flight. the grant takes its room from
  // copies of the count and of the pop that are kept beside it, so that nothing from the count
  // logic at the east end reaches the grant within a cycle.
  assign write = |grant_q;
  assign grant_count_next = grant_count_q + {1'b0, write} - {1'b0, grant_pop_q};
  assign grant_room = grant_count_next != 2'd2;

  always_comb begin
    grant_next = '0;
    if (found && grant_room) begin
      grant_next[pick] = 1'b1;
    end
  end

  // kept, or synthesis merges the grant with its copies, which take the same input
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant_next;
    end
  end

  // kept, or synthesis may merge the copy with count_q, which holds the same value
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_count_q <= 2'd0;
    end else begin
      grant_count_q <= grant_count_next;
    end
  end

  // kept, or synthesis merges it with the row's pop register, which takes the same input
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pop_q <= 1'b0;
    end else begin
      grant_pop_q <= pop_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_old_q <= '0;
      last_q <= '0;
    end else begin
      grant_old_q <= grant_q;
      if (|grant_next) begin
        last_q <= pick;
      end
    end
  end

  // count half, which takes the write from its own register and never from grant_q
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count_q <= 1'b0;
    end else begin
      write_count_q <= |grant_next;
    end
  end

  assign count_next = count_q + {1'b0, write_count_q} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (write_count_q) begin
        write_slot_q <= !write_slot_q;
      end
      if (pop) begin
        read_slot_q <= !read_slot_q;
      end
    end
  end

`ifndef SYNTHESIS
  // copies against their originals, from the first reset on. the flag starts low, since a
  // gate-level run of the lane starts the top's registers at random values.
  logic reset_seen_q;

  initial reset_seen_q = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen_q && rst_n) begin
      write_count_check: assert (write_count_q == write);
      grant_pop_check: assert (grant_pop_q == pop);
      grant_count_check: assert (grant_count_q == count_q);
    end
  end
`endif

  assign res_ack = grant_q;

  // grant copies, one for each 64 result bits of a lane
  for (genvar lane = 0; lane < ROW_LANES; lane++) begin : g_lane
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      // one flop a process and kept, or synthesis merges the copies, which take the same input
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          grant_copy_q[lane][group] <= 1'b0;
        end else begin
          grant_copy_q[lane][group] <= grant_next[lane];
        end
      end

      assign selected[lane][64*group +: 64] = res_data[lane][64*group +: 64] & {64{grant_copy_q[lane][group]}};
    end
  end

  // merge chain, one and-or stage per lane from west to east
  assign chain[0] = selected[0];

  for (genvar lane = 1; lane < ROW_LANES; lane++) begin : g_stage
    assign chain[lane] = chain[lane-1] | selected[lane];
  end

  assign merged = chain[ROW_LANES-1];

  // row buffer
  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (write_count_q & !write_slot_q),
    .scan_en     (scan_en),
    .gated_clk   (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (write_count_q & write_slot_q),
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
