module cfg_bridge #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   lanes_ready,
  input  logic                   apb_rst_n,
  input  logic                   req,
  input  logic                   cmd_write,
  input  logic [2:0]             cmd_table,
  input  logic [7:0]             cmd_addr,
  input  logic [1:0]             cmd_part,
  input  logic [2:0]             cmd_lane,
  input  logic [63:0]            cmd_wdata,
  output logic                   ack,
  output logic                   result_error,
  output logic [63:0]            result_data,
  output logic [LANES-1:0]       cfg_valid,
  output logic                   cfg_write,
  output logic [2:0]             cfg_table,
  output logic [7:0]             cfg_addr,
  output logic [1:0]             cfg_word,
  output logic [63:0]            cfg_wdata,
  input  logic [LANES-1:0]       cfg_done,
  input  logic [LANES-1:0][63:0] cfg_rdata,
  output logic [1:0]             counter_select,
  input  logic [63:0]            counter_value,
  input  logic                   counter_settled
);

  typedef enum logic [2:0] {
    NEED_LOW,
    IDLE,
    CHECK,
    WAIT,
    COUNT,
    DONE
  } state_t;

  state_t           state;
  logic             req_seen;
  logic             apb_up;
  logic             capture;
  logic             command_clk;
  logic [2:0]       lane_q;
  logic             multi_part;
  logic             last_part;
  logic             counters;
  logic             tag_same;
  logic             tag_complete;
  logic             rejected;
  logic             tag_policy_q;
  logic [7:0]       tag_address_q;
  logic [2:0]       tag_parts_q;
  logic [LANES-1:0] lane_mask;
  logic [LANES-1:0] pending_q;
  logic [LANES-1:0] pending_next;
  logic [LANES-1:0] done_q;
  logic [63:0]      rdata_or;
  logic [63:0]      rdata_q;
  logic             dropped_q;
  logic             dropped;
  logic             busy;
  logic             finish;
  logic             result_load;
  logic             result_clk;

  // crossings from apb_pclk
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  sync_2ff u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_up)
  );

  // the command fields are held by the APB side from before req rises until ack is seen. req
  // falls at once when apb_presetn falls, so apb_up only keeps the bridge from starting a
  // command while the APB side is in reset.
  assign capture = (state == IDLE) & req_seen & lanes_ready & apb_up;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .scan_en     (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cfg_write <= cmd_write;
    cfg_table <= cmd_table;
    cfg_addr <= cmd_addr;
    cfg_word <= cmd_part;
    cfg_wdata <= cmd_wdata;
    lane_q <= cmd_lane;
  end

  // row buffer tag
  assign multi_part = (cfg_table == 3'd1) | (cfg_table == 3'd3);
  assign last_part = ((cfg_table == 3'd1) & (cfg_word == 2'd1)) | ((cfg_table == 3'd3) & (cfg_word == 2'd3));
  assign counters = cfg_table == 3'd5;
  assign tag_same = (tag_policy_q == cfg_table[1]) & (tag_address_q == cfg_addr);
  assign tag_complete = cfg_table[1] ? &tag_parts_q : tag_parts_q[0];
  assign rejected = cfg_write & last_part & !(tag_same & tag_complete);

  always_ff @(posedge clk) begin
    if (!rst_n || !apb_up) begin
      tag_parts_q <= 3'd0;
    end else if ((state == CHECK) && cfg_write && multi_part) begin
      if (last_part) begin
        tag_parts_q <= 3'd0;
      end else begin
        tag_policy_q <= cfg_table[1];
        tag_address_q <= cfg_addr;
        tag_parts_q <= (tag_same ? tag_parts_q : 3'd0) | (3'd1 << cfg_word);
      end
    end
  end

  // a write goes to every lane, a read to one
  always_comb begin
    lane_mask = '0;
    lane_mask[lane_q] = 1'b1;
    if (cfg_write) begin
      lane_mask = '1;
    end
  end

  // lane answers, registered at the bridge
  always_comb begin
    rdata_or = '0;
    for (int index = 0; index < LANES; index++) begin
      rdata_or = rdata_or | cfg_rdata[index];
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= rdata_or;
  end

  // command sequence
  assign busy = (state == CHECK) | (state == WAIT) | (state == COUNT);
  assign dropped = dropped_q | !req_seen;
  assign pending_next = pending_q & ~done_q;
  assign finish = ((state == CHECK) & !counters & rejected)
                | ((state == WAIT) & (pending_next == '0))
                | ((state == COUNT) & counter_settled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= NEED_LOW;
      ack <= 1'b0;
      cfg_valid <= '0;
      pending_q <= '0;
      done_q <= '0;
      dropped_q <= 1'b0;
    end else begin
      done_q <= cfg_done;
      cfg_valid <= '0;
      if (busy && !req_seen) begin
        dropped_q <= 1'b1;
      end
      case (state)
        NEED_LOW: begin
          if (!req_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (capture) begin
            state <= CHECK;
            dropped_q <= 1'b0;
          end
        end
        CHECK: begin
          // a rejected part ends here, through finish, with result_error set
          if (counters) begin
            state <= COUNT;
          end else if (!rejected) begin
            cfg_valid <= lane_mask;
            pending_q <= lane_mask;
            state <= WAIT;
          end
        end
        WAIT: begin
          pending_q <= pending_next;
        end
        COUNT: begin
        end
        DONE: begin
          if (!req_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= NEED_LOW;
        end
      endcase
      // after an APB reset dropped req, the outcome is lost and no ack is raised
      if (finish) begin
        if (dropped) begin
          state <= IDLE;
        end else begin
          ack <= 1'b1;
          state <= DONE;
        end
      end
    end
  end

  assign counter_select = cfg_addr[1:0];

  // the error holds from the acknowledge until the APB side has taken it or failed the access.
  // A core reset clears ack, which may already be in the APB side's synchroniser, so the error
  // has no reset and changes only as a command is captured or its last part rejected.
  always_ff @(posedge clk) begin
    if (rst_n && capture) begin
      result_error <= 1'b0;
    end else if (rst_n && (state == CHECK) && !counters && rejected) begin
      result_error <= 1'b1;
    end
  end

  // result, loaded only in WAIT and COUNT, so that it holds from the acknowledge until the
  // bridge captures the next command, a core reset included
  assign result_load = ((state == WAIT) & !cfg_write & done_q[lane_q]) | ((state == COUNT) & counter_settled);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .scan_en     (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= (state == COUNT) ? counter_value : rdata_q;
  end

endmodule
