module vsq_stores (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ready,
  input  logic         scan_en,

  // retire and flush
  input  logic         rt_valid,
  output logic         rt_ready,
  input  logic         rt_flush,
  input  logic [7:0]   rt_rob,

  // completion
  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic [7:0]   cmp_rob,
  output logic         cmp_fault,
  output logic         cmp_misaligned,
  output logic [9:0]   cmp_segment,

  // dispatch port register
  input  logic         dq_valid,
  input  logic [1:0]   dq_kind,
  input  logic [7:0]   dq_rob,
  input  logic [4:0]   dq_tag,
  input  logic [7:0]   dq_cfg_idle,
  input  logic         dq_cfg_merge,
  output logic [4:0]   live_count,

  // reports from the sequencer
  input  logic         done_valid,
  input  logic [4:0]   done_tag,
  input  logic         done_fault,
  input  logic         done_misaligned,
  input  logic [9:0]   done_segment,
  input  logic         inval_done_valid,
  input  logic [4:0]   inval_done_tag,

  // flush toward the front, decided in the cycle after the flush edge
  output logic         flush_now,
  output logic [15:0]  flush_kill,
  output logic [15:0]  unretired,

  // store queue
  output logic [15:0]  tag_drainable,
  output logic [4:0]   oldest_tag,
  output logic         flush_valid,
  output logic [4:0]   flush_tag,
  input  logic         head_valid,
  input  logic [4:0]   head_tag,

  // load search
  output logic [15:0]  busy,

  // coalescer and l1 writer
  output logic [7:0]   cfg_idle,
  output logic         cfg_merge,
  output logic         flush_all,
  input  logic         coal_idle,
  input  logic         l1_empty
);

  localparam logic [1:0] KIND_STORE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_FENCE = 2'd2;

  // retire port register
  logic        rt_ready_q;
  logic        rtq_valid;
  logic        rtq_flush;
  logic [7:0]  rtq_rob;

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      rt_ready_q <= 1'b0;
    end else begin
      rt_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rtq_valid <= 1'b0;
    end else begin
      rtq_valid <= rt_valid & rt_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rt_ready_q) begin
      rtq_flush <= rt_flush;
      rtq_rob <= rt_rob;
    end
  end

  assign rt_ready = rt_ready_q;

  // table by tag[3:0]
  logic [15:0]        live_q;
  logic [15:0][1:0]   kind_q;
  logic [15:0][7:0]   rob_q;
  logic [15:0]        busy_q;
  logic [15:0]        complete_q;
  logic [15:0]        pending_q;
  logic [15:0]        retired_q;
  logic [15:0]        fault_q;
  logic [15:0]        misaligned_q;
  logic [15:0][9:0]   segment_q;
  logic [15:0][7:0]   idle_q;
  logic [15:0]        merge_q;

  logic [4:0]         oldest_q;
  logic [4:0]         next_q;
  logic [4:0]         retire_q;
  logic [3:0]         head;

  assign head = oldest_q[3:0];

  // unretired micro-ops at or after the flushed rob index
  logic [15:0] kill;
  logic [15:0] first_kill;
  logic [3:0]  first_index;
  logic        kill_any;
  logic [4:0]  kill_tag;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      logic [7:0] distance;
      distance = rob_q[e] - rtq_rob;
      kill[e] = live_q[e] & !retired_q[e] & !distance[7];
    end
    for (int e = 0; e < 16; e++) begin
      first_kill[e] = kill[e] & ((4'(e) == head) | !kill[(e + 15) % 16]);
    end
    first_index = '0;
    for (int e = 0; e < 16; e++) begin
      first_index = first_index | (first_kill[e] ? 4'(e) : 4'd0);
    end
    kill_any = |kill;
    kill_tag = {(first_index >= head) ? oldest_q[4] : !oldest_q[4], first_index};
  end

  assign flush_now = rtq_valid & rtq_flush;
  assign flush_kill = kill;

  logic flush_apply;
  logic retire_now;

  assign flush_apply = flush_now & kill_any;
  assign retire_now = rtq_valid & !rtq_flush;

  // freeing of the oldest micro-op, once its completion has been sent
  logic head_has_entries;
  logic free_now;

  assign head_has_entries = (kind_q[head] == KIND_STORE) & head_valid & (head_tag == oldest_q);
  assign free_now = live_q[head] & retired_q[head] & complete_q[head] & !pending_q[head] & !head_has_entries;

  // fence at the head
  logic fence_head;
  logic flush_all_q;
  logic fence_done;

  assign fence_head = live_q[head] & (kind_q[head] == KIND_FENCE) & !complete_q[head];
  assign fence_done = fence_head & flush_all_q & coal_idle & l1_empty;

  // completion candidates
  logic        cmp_valid_q;
  logic [3:0]  cmp_index_q;
  logic [15:0] done_hit;
  logic [15:0] inval_hit;
  logic [15:0] fence_hit;
  logic [15:0] candidate;
  logic [15:0] held;
  logic [15:0] chosen;
  logic [3:0]  chosen_index;
  logic        chosen_any;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      held[e] = cmp_valid_q & (cmp_index_q == 4'(e));
      done_hit[e] = done_valid & (done_tag[3:0] == 4'(e));
      inval_hit[e] = inval_done_valid & (inval_done_tag[3:0] == 4'(e));
      fence_hit[e] = fence_done & (head == 4'(e));
    end
    candidate = (pending_q | done_hit | inval_hit | fence_hit) & ~(kill & {16{flush_now}}) & ~held;
    chosen = '0;
    chosen_index = '0;
    chosen_any = 1'b0;
    for (int e = 15; e >= 0; e--) begin
      if (candidate[e]) begin
        chosen = 16'd1 << e;
        chosen_index = 4'(e);
        chosen_any = 1'b1;
      end
    end
  end

  // completion register, enabled by cmp_ready
  logic [7:0]  cmp_rob_q;
  logic        cmp_fault_q;
  logic        cmp_misaligned_q;
  logic [9:0]  cmp_segment_q;
  logic        cmp_load;
  logic        cmp_sent;
  logic        flush_edge;

  assign cmp_load = !cmp_valid_q | cmp_ready;
  assign cmp_sent = cmp_valid_q & cmp_ready;

  // a held completion of a flushed micro-op must be gone from the accepting edge
  // on, so the flush port is compared here ahead of its register. the entry stays
  // pending until it transfers, and a flush edge loads nothing new because the
  // candidates are not yet checked against that flush.
  logic [7:0] held_distance;
  logic       held_flushed;

  assign flush_edge = rt_valid & rt_ready_q & rt_flush;
  assign held_distance = cmp_rob_q - rt_rob;
  assign held_flushed = !retired_q[cmp_index_q] & !held_distance[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid_q <= 1'b0;
    end else if (flush_edge) begin
      cmp_valid_q <= cmp_valid_q & !cmp_ready & !held_flushed;
    end else if (cmp_load) begin
      cmp_valid_q <= chosen_any;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_load) begin
      cmp_index_q <= chosen_index;
      cmp_rob_q <= rob_q[chosen_index];
      if (done_hit[chosen_index]) begin
        cmp_fault_q <= done_fault;
        cmp_misaligned_q <= done_misaligned;
        cmp_segment_q <= done_segment;
      end else begin
        cmp_fault_q <= fault_q[chosen_index];
        cmp_misaligned_q <= misaligned_q[chosen_index];
        cmp_segment_q <= segment_q[chosen_index];
      end
    end
  end

  assign cmp_valid = cmp_valid_q;
  assign cmp_rob = cmp_rob_q;
  assign cmp_fault = cmp_fault_q;
  assign cmp_misaligned = cmp_misaligned_q;
  assign cmp_segment = cmp_segment_q;

  // table state
  logic [15:0] write_hit;
  logic [15:0] retire_hit;
  logic [15:0] taken;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      write_hit[e] = dq_valid & (dq_tag[3:0] == 4'(e));
      retire_hit[e] = retire_now & (retire_q[3:0] == 4'(e));
    end
    for (int e = 0; e < 16; e++) begin
      taken[e] = cmp_sent & (cmp_index_q == 4'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q <= '0;
      busy_q <= '0;
      pending_q <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (write_hit[e]) begin
          live_q[e] <= 1'b1;
          busy_q[e] <= dq_kind == KIND_STORE;
          pending_q[e] <= dq_kind == KIND_CONFIG;
        end else begin
          if ((flush_now & kill[e]) | (free_now & (head == 4'(e)))) begin
            live_q[e] <= 1'b0;
          end
          if ((flush_now & kill[e]) | done_hit[e]) begin
            busy_q[e] <= 1'b0;
          end
          if ((flush_now & kill[e]) | taken[e]) begin
            pending_q[e] <= 1'b0;
          end else if (done_hit[e] | inval_hit[e] | fence_hit[e]) begin
            pending_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  // entry payload, gated per entry
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic entry_clk;

    vsq_clock_gate u_gate (
      .clk     (clk),
      .en      (write_hit[e] | done_hit[e] | inval_hit[e] | fence_hit[e] | retire_hit[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_hit[e]) begin
        kind_q[e] <= dq_kind;
        rob_q[e] <= dq_rob;
        complete_q[e] <= dq_kind == KIND_CONFIG;
        retired_q[e] <= retire_hit[e];
        fault_q[e] <= 1'b0;
        misaligned_q[e] <= 1'b0;
        segment_q[e] <= '0;
        idle_q[e] <= dq_cfg_idle;
        merge_q[e] <= dq_cfg_merge;
      end else begin
        if (done_hit[e]) begin
          complete_q[e] <= 1'b1;
          fault_q[e] <= done_fault;
          misaligned_q[e] <= done_misaligned;
          segment_q[e] <= done_segment;
        end
        if (inval_hit[e] | fence_hit[e]) begin
          complete_q[e] <= 1'b1;
        end
        if (retire_hit[e]) begin
          retired_q[e] <= 1'b1;
        end
      end
    end
  end

  // an empty table restarts at the tag of the next dispatch
  logic table_empty;

  assign table_empty = oldest_q == next_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_q <= '0;
      next_q <= '0;
      retire_q <= '0;
    end else begin
      if (dq_valid & table_empty) begin
        oldest_q <= dq_tag;
        retire_q <= dq_tag + 5'(retire_now);
      end else begin
        if (free_now) begin
          oldest_q <= oldest_q + 5'd1;
        end
        if (retire_now) begin
          retire_q <= retire_q + 5'd1;
        end
      end
      if (dq_valid) begin
        next_q <= dq_tag + 5'd1;
      end else if (flush_apply) begin
        next_q <= kill_tag;
      end
    end
  end

  assign live_count = next_q - oldest_q;
  assign oldest_tag = oldest_q;
  assign unretired = live_q & ~retired_q;

  // configuration takes effect at retire
  logic [7:0] cfg_idle_q;
  logic       cfg_merge_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_idle_q <= 8'd64;
      cfg_merge_q <= 1'b1;
    end else if (retire_now & write_hit[retire_q[3:0]] & (dq_kind == KIND_CONFIG)) begin
      cfg_idle_q <= dq_cfg_idle;
      cfg_merge_q <= dq_cfg_merge;
    end else if (retire_now & (kind_q[retire_q[3:0]] == KIND_CONFIG)) begin
      cfg_idle_q <= idle_q[retire_q[3:0]];
      cfg_merge_q <= merge_q[retire_q[3:0]];
    end
  end

  assign cfg_idle = cfg_idle_q;
  assign cfg_merge = cfg_merge_q;

  // queue flush, one cycle after the table
  logic       flush_valid_q;
  logic [4:0] flush_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_valid_q <= 1'b0;
    end else begin
      flush_valid_q <= flush_apply;
    end
  end

  always_ff @(posedge clk) begin
    flush_tag_q <= kill_tag;
  end

  assign flush_valid = flush_valid_q;
  assign flush_tag = flush_tag_q;

  // retired, and no live fence older
  logic [15:0] fence_live;
  logic [15:0] fence_rotated;
  logic [3:0]  fence_distance;
  logic        fence_any;
  logic [15:0] drainable_d;
  logic [15:0] drainable_q;

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      fence_live[d] = live_q[d] & (kind_q[d] == KIND_FENCE);
    end
    for (int d = 0; d < 16; d++) begin
      fence_rotated[d] = fence_live[4'(head + 4'(d))];
    end
    fence_distance = '0;
    fence_any = 1'b0;
    for (int d = 15; d >= 0; d--) begin
      if (fence_rotated[d]) begin
        fence_distance = 4'(d);
        fence_any = 1'b1;
      end
    end
    for (int e = 0; e < 16; e++) begin
      drainable_d[e] = live_q[e] & retired_q[e] & (!fence_any | (4'(4'(e) - head) < fence_distance));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drainable_q <= '0;
      flush_all_q <= 1'b0;
    end else begin
      drainable_q <= drainable_d;
      flush_all_q <= fence_head & !fence_done;
    end
  end

  assign tag_drainable = drainable_q;
  assign flush_all = flush_all_q;

  // a store accepted at the port is busy from the next cycle on
  logic [15:0] port_busy;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      port_busy[e] = dq_valid & (dq_kind == KIND_STORE) & (dq_tag[3:0] == 4'(e));
    end
  end

  assign busy = busy_q | port_busy;

endmodule
