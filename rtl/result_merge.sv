module result_merge #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_n_async,
  input  logic                    scan_en,
  input  logic [LANES-1:0]        res_valid,
  input  logic [LANES-1:0][703:0] res_data,
  output logic [LANES-1:0]        res_ack,
  output logic                    out_valid,
  output logic [703:0]            out_data,
  input  logic                    out_ready,
  output logic                    delivered,
  output logic                    delivered_drop,
  output logic [4:0]              delivered_steps
);

  localparam int ROW_LANES = LANES / 2;

  logic         north_valid;
  logic         south_valid;
  logic [703:0] north_data;
  logic [703:0] south_data;
  logic [1:0]   north_count_next;
  logic [1:0]   south_count_next;
  logic         north_pop_q;
  logic         south_pop_q;
  logic         north_pop_next;
  logic         south_pop_next;
  logic         take_south;
  logic         push;
  logic [703:0] incoming;
  logic         last_south_q;
  logic         room_q;
  logic         room_next;
  logic         last_south_next;
  logic         north_valid_next;
  logic         south_valid_next;
  logic         take_south_next;
  logic         push_next;
  logic         head_valid_q;
  logic         spare_valid_q;
  logic [703:0] spare_q;
  logic         head_load;
  logic         spare_valid_next;
  logic         taken;
  logic         head_clk;
  logic         spare_clk;

  // north row lanes 0 to 3, south row lanes 4 to 7
  merge_row #(
    .ROW_LANES (ROW_LANES)
  ) u_north (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid[ROW_LANES-1:0]),
    .res_data   (res_data[ROW_LANES-1:0]),
    .res_ack    (res_ack[ROW_LANES-1:0]),
    .head_valid (north_valid),
    .head_data  (north_data),
    .count_next (north_count_next),
    .pop        (north_pop_q),
    .pop_next   (north_pop_next)
  );

  merge_row #(
    .ROW_LANES (ROW_LANES)
  ) u_south (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid[LANES-1:ROW_LANES]),
    .res_data   (res_data[LANES-1:ROW_LANES]),
    .res_ack    (res_ack[LANES-1:ROW_LANES]),
    .head_valid (south_valid),
    .head_data  (south_data),
    .count_next (south_count_next),
    .pop        (south_pop_q),
    .pop_next   (south_pop_next)
  );

  // round robin between the rows
  assign take_south = south_valid & (!north_valid | !last_south_q);
  assign push = room_q & (north_valid | south_valid);
  assign incoming = take_south ? south_data : north_data;

  // output skid register. out_ready reaches only the load enables of its flip-flops.
  assign taken = head_valid_q & out_ready;
  assign head_load = !head_valid_q | out_ready;
  assign spare_valid_next = !head_load & (spare_valid_q | push);
  assign room_next = !spare_valid_next;

  // row pops, registered so that each row's grant logic reads its pop from a flop and not
  // through this logic. they are formed from the next state of both counts, room_q and
  // last_south_q, which brings out_ready to their inputs through room_next. each row also keeps
  // a copy of its pop beside its grant, which takes the same next state.
  assign last_south_next = push ? take_south : last_south_q;
  assign north_valid_next = north_count_next != 2'd0;
  assign south_valid_next = south_count_next != 2'd0;
  assign take_south_next = south_valid_next & (!north_valid_next | !last_south_next);
  assign push_next = room_next & (north_valid_next | south_valid_next);
  assign north_pop_next = push_next & !take_south_next;
  assign south_pop_next = push_next & take_south_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_south_q <= 1'b0;
      room_q <= 1'b0;
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      last_south_q <= last_south_next;
      if (head_load) begin
        head_valid_q <= spare_valid_q | push;
      end
      spare_valid_q <= spare_valid_next;
      room_q <= room_next;
    end
  end

  // kept apart from the rows' copies, which take the same inputs
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_pop_q <= 1'b0;
      south_pop_q <= 1'b0;
    end else begin
      north_pop_q <= north_pop_next;
      south_pop_q <= south_pop_next;
    end
  end

`ifndef SYNTHESIS
  // registered pops against the present registers, from the first reset on. the flag starts
  // low, since a gate-level run of the lane starts the top's registers at random values.
  logic reset_seen_q;

  initial reset_seen_q = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen_q && rst_n) begin
      north_pop_check: assert (north_pop_q == (push & !take_south));
      south_pop_check: assert (south_pop_q == (push & take_south));
    end
  end
`endif

  // neither gate enable depends on out_ready, which has only the output budget's share of the
  // cycle. the head holds through its data select while out_ready is low, and the spare takes
  // every push while it is empty, its content counting once spare_valid_q is set.
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (spare_valid_q | push),
    .scan_en     (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      out_data <= spare_valid_q ? spare_q : incoming;
    end
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (push & !spare_valid_q),
    .scan_en     (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= incoming;
  end

  assign out_valid = head_valid_q & rst_n_async;

  // counter strobes, registered at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 1'b0;
      delivered_drop <= 1'b0;
      delivered_steps <= 5'd0;
    end else begin
      delivered <= taken;
      delivered_drop <= taken & (out_data[683:680] != 4'd0);
      delivered_steps <= taken ? out_data[688:684] : 5'd0;
    end
  end

endmodule
