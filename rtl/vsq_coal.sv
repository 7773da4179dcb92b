module vsq_coal #(
  parameter int COAL_PIPE = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // drain from the store queue
  input  logic [1:0]                 drain_valid,
  input  logic [1:0][40:0]           drain_word,
  input  logic [1:0][7:0]            drain_mask,
  input  logic [1:0][63:0]           drain_data,
  output logic [1:0]                 drain_take,

  // settings and fence
  input  logic [7:0]                 cfg_idle,
  input  logic                       cfg_merge,
  input  logic                       flush_all,
  output logic                       idle,
  input  logic [31:0]                line_hit,

  // search view
  output logic [31:0]                line_valid,
  output logic [31:0][37:0]          line_addr,
  output logic [COAL_PIPE-1:0]       pipe_valid,
  output logic [COAL_PIPE-1:0][37:0] pipe_line,

  // write-out
  output logic                       wo_valid,
  output logic [37:0]                wo_line,
  output logic [511:0]               wo_data,
  output logic [63:0]                wo_mask,
  input  logic                       wo_take
);

  localparam int LINES = 32;
  localparam int SLOTS = 8;
  localparam int PENDING = 6;
  localparam int RING_BITS = $clog2(COAL_PIPE);
  localparam int RING_COUNT = RING_BITS + 1;

  function automatic logic [63:0] byte_bits(input logic [7:0] mask);
    for (int b = 0; b < 8; b++) begin
      byte_bits[8*b +: 8] = {8{mask[b]}};
    end
  endfunction

  function automatic logic [63:0] line_bytes(input logic [2:0] column, input logic [7:0] mask);
    line_bytes = 64'(mask) << (8 * column);
  endfunction

  // lowest set bit, as a prefix tree
  function automatic logic [31:0] lowest_one(input logic [31:0] bits);
    logic [31:0] below;
    below = bits << 1;
    for (int d = 1; d < 32; d = d * 2) begin
      below = below | (below << d);
    end
    lowest_one = bits & ~below;
  endfunction

  function automatic logic [4:0] one_index(input logic [31:0] one);
    one_index = '0;
    for (int i = 0; i < 32; i++) begin
      one_index = one_index | ({5{one[i]}} & 5'(i));
    end
  endfunction

  function automatic logic [15:0] lowest_one16(input logic [15:0] bits);
    lowest_one16 = 16'(lowest_one(32'(bits)));
  endfunction

  function automatic logic [3:0] lowest_index16(input logic [15:0] bits);
    lowest_index16 = 4'(one_index(lowest_one(32'(bits))));
  endfunction

  // input ring, written at the tail and read at the head
  logic [RING_BITS-1:0]        in_head_q;
  logic [RING_BITS-1:0]        in_tail_q;
  logic [RING_COUNT-1:0]       in_count_q;
  logic [COAL_PIPE-1:0]        in_valid_q;
  logic [COAL_PIPE-1:0][40:0]  in_word_q;
  logic [COAL_PIPE-1:0][7:0]   in_mask_q;
  logic [COAL_PIPE-1:0][63:0]  in_data_q;

  // line state
  logic [LINES-1:0]            open_q;
  logic [LINES-1:0][37:0]      tag_q;
  logic [LINES-1:0]            closing_q;
  logic [LINES-1:0]            want_q;
  logic [LINES-1:0]            buffered_q;
  logic [LINES-1:0][2:0]       slot_of_q;
  logic [LINES-1:0]            row_valid_q;
  logic [LINES-1:0]            full_q;
  logic [LINES-1:0][1:0]       idle_ticks_q;
  logic [7:0]                  idle_timer_q;
  logic                        idle_tick_q;

  // allocation order of the open lines that are not closing
  logic [LINES-1:0][4:0]       order_q;
  logic [5:0]                  order_count_q;
  logic [1:0]                  order_new_valid_q;
  logic [1:0][4:0]             order_new_line_q;

  // mask write-back buffer
  logic [SLOTS-1:0]            slot_valid_q;
  logic [SLOTS-1:0][4:0]       slot_line_q;
  logic [SLOTS-1:0][63:0]      slot_mask_q;
  logic [SLOTS-1:0]            slot_fresh_q;
  logic [SLOTS-1:0]            slot_readback_q;
  logic [SLOTS-1:0][2:0]       slot_age_q;
  logic [SLOTS-1:0]            slot_full_q;
  logic                        evict_valid_q;
  logic [2:0]                  evict_slot_q;
  logic [4:0]                  evict_row_q;
  logic [LINES-1:0]            evict_line_q;
  logic                        readback_valid_q;
  logic [2:0]                  readback_slot_q;
  logic [SLOTS-1:0]            readback_turn_q;

  // write stage
  logic [1:0]                  write_valid_q;
  logic [1:0][4:0]             write_row_q;
  logic [1:0][2:0]             write_column_q;
  logic [1:0][7:0]             write_mask_q;
  logic [1:0][63:0]            write_data_q;
  logic [1:0][2:0]             write_slot_q;
  logic [1:0]                  write_slotted_q;

  // column writes waiting for their macro
  logic [PENDING-1:0]              pending_valid_q;
  logic [PENDING-1:0][2:0]         pending_column_q;
  logic [PENDING-1:0][4:0]         pending_row_q;
  logic [PENDING-1:0][7:0]         pending_mask_q;
  logic [PENDING-1:0][63:0]        pending_data_q;
  logic [PENDING-1:0][PENDING-1:0] pending_older_q;

  // write-out
  logic [LINES-1:0]            turn_mask_q;
  logic                        read_valid_q;
  logic                        read_new_q;
  logic [4:0]                  read_line_q;
  logic                        out_valid_q;
  logic [4:0]                  out_line_q;
  logic [63:0]                 out_buffer_mask_q;
  logic                        out_row_valid_q;

  // macro ports
  logic [7:0]                  column_wen;
  logic [7:0][4:0]             column_waddr;
  logic [7:0][63:0]            column_wdata;
  logic [7:0][7:0]             column_wbytes;
  logic [7:0][63:0]            column_rdata;
  logic                        mask_ren;
  logic [4:0]                  mask_raddr;
  logic [63:0]                 mask_rdata;
  logic                        mask_wen;
  logic [4:0]                  mask_waddr;
  logic [63:0]                 mask_wdata;
  logic [63:0]                 mask_wmask;

  // drain acceptance
  always_comb begin
    drain_take[0] = drain_valid[0] & !flush_all & (in_count_q < RING_COUNT'(COAL_PIPE));
    drain_take[1] = drain_valid[1] & drain_take[0] & (in_count_q < RING_COUNT'(COAL_PIPE - 1));
  end

  // free lines and slots
  logic [4:0]       free_low;
  logic [4:0]       free_high;
  logic             free_low_any;
  logic             free_high_any;
  logic [LINES-1:0] free_low_line;
  logic [LINES-1:0] free_high_line;
  logic [2:0]       spare_first;
  logic [2:0]       spare_last;
  logic [SLOTS-1:0] spare_first_slot;
  logic [SLOTS-1:0] spare_last_slot;
  logic             spare_any;
  logic             spare_two;

  always_comb begin
    // each half of the lines takes at most one allocation a cycle, so its tags need one write port
    free_low = {1'b0, lowest_index16(~open_q[LINES/2-1:0])};
    free_high = {1'b1, lowest_index16(~open_q[LINES-1:LINES/2])};
    free_low_any = !(&open_q[LINES/2-1:0]);
    free_high_any = !(&open_q[LINES-1:LINES/2]);
    free_low_line = '0;
    free_low_line[LINES/2-1:0] = lowest_one16(~open_q[LINES/2-1:0]);
    free_high_line = '0;
    free_high_line[LINES-1:LINES/2] = lowest_one16(~open_q[LINES-1:LINES/2]);

    spare_first_slot = ~slot_valid_q & ~(~slot_valid_q - SLOTS'(1));
    spare_last_slot = '0;
    spare_first = '0;
    spare_last = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (spare_first_slot[s]) begin
        spare_first = 3'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_valid_q[s]) begin
        spare_last = 3'(s);
      end
    end
    spare_last_slot[spare_last] = 1'b1;
    spare_any = !(&slot_valid_q);
    spare_two = spare_any & !spare_first_slot[spare_last];
  end

  // the two oldest elements of the ring
  logic [RING_BITS-1:0]        head_next;
  logic [1:0]                  elem_valid;
  logic [1:0][40:0]            elem_word;
  logic [1:0][7:0]             elem_mask;
  logic [1:0][63:0]            elem_data;

  always_comb begin
    head_next = in_head_q + RING_BITS'(1);
    elem_valid[0] = in_count_q != '0;
    elem_valid[1] = in_count_q > RING_COUNT'(1);
    elem_word[0] = in_word_q[in_head_q];
    elem_mask[0] = in_mask_q[in_head_q];
    elem_data[0] = in_data_q[in_head_q];
    elem_word[1] = in_word_q[head_next];
    elem_mask[1] = in_mask_q[head_next];
    elem_data[1] = in_data_q[head_next];
  end

  // tag lookup
  logic [LINES-1:0]            active;
  logic [LINES-1:0]            buffered_now;
  logic [1:0][37:0]            look_line;
  logic [1:0][LINES-1:0]       look_hits;
  logic [1:0]                  look_hit;
  logic [1:0]                  look_buffered;
  logic [1:0]                  look_full;
  logic [1:0][2:0]             look_slot;

  always_comb begin
    active = open_q & ~closing_q;
    // a line whose slot is being evicted must take a new slot, a full line needs none
    buffered_now = buffered_q & ~evict_line_q & ~full_q;
    for (int j = 0; j < 2; j++) begin
      look_line[j] = elem_word[j][40:3];
    end
    for (int j = 0; j < 2; j++) begin
      look_slot[j] = '0;
      for (int i = 0; i < LINES; i++) begin
        look_hits[j][i] = active[i] & (tag_q[i] == look_line[j]);
        look_slot[j] = look_slot[j] | ({3{look_hits[j][i]}} & slot_of_q[i]);
      end
      look_hit[j] = |look_hits[j];
      look_buffered[j] = |(look_hits[j] & buffered_now);
      look_full[j] = |(look_hits[j] & full_q);
    end
  end

  // advance decision
  logic [1:0]             go;
  logic [1:0]             need_line;
  logic [1:0]             need_slot;
  logic [1:0][LINES-1:0]  go_target;
  logic [1:0][4:0]        go_line;
  logic [1:0][2:0]        go_slot;
  logic [1:0][SLOTS-1:0]  go_new_slot;
  logic                   same_line;
  logic                   same_word;
  logic                   first_ok;
  logic                   second_ok;
  logic                   second_slot_ok;
  logic                   first_low;
  logic                   second_low;
  logic                   second_line_ok;
  logic                   slot_stall;
  logic                   pending_room;
  logic [63:0]            merged_data;

  always_comb begin
    same_line = look_line[0] == look_line[1];
    same_word = same_line & (elem_word[0][2:0] == elem_word[1][2:0]);

    need_line[0] = !look_hit[0];
    need_slot[0] = !look_buffered[0] & !look_full[0];
    first_low = free_low_any;
    go_target[0] = need_line[0] ? (first_low ? free_low_line : free_high_line) : look_hits[0];
    go_slot[0] = need_slot[0] ? spare_first : look_slot[0];
    go_new_slot[0] = spare_first_slot;
    // with merging off an element waits until the open line it hits is on its way out
    first_ok = (!need_line[0] | free_low_any | free_high_any) & (!need_slot[0] | spare_any) & (cfg_merge | !look_hit[0]);
    go[0] = elem_valid[0] & first_ok;

    // the second element shares the line of the first, else takes a line from the other half
    need_line[1] = !same_line & !look_hit[1];
    need_slot[1] = !same_line & !look_buffered[1] & !look_full[1];
    second_low = !need_line[0] & free_low_any;
    second_line_ok = need_line[0] ? (first_low & free_high_any) : (free_low_any | free_high_any);
    if (same_line) begin
      go_target[1] = go_target[0];
    end else if (need_line[1]) begin
      go_target[1] = second_low ? free_low_line : free_high_line;
    end else begin
      go_target[1] = look_hits[1];
    end
    go_slot[1] = same_line ? go_slot[0] : (!need_slot[1] ? look_slot[1] : (need_slot[0] ? spare_last : spare_first));
    go_new_slot[1] = need_slot[0] ? spare_last_slot : spare_first_slot;
    second_slot_ok = !need_slot[1] | (need_slot[0] ? spare_two : spare_any);
    second_ok = elem_valid[1] & (!need_line[1] | second_line_ok) & second_slot_ok & (same_word | pending_room) & (cfg_merge | (!same_line & !look_hit[1]));
    go[1] = go[0] & second_ok;

    for (int j = 0; j < 2; j++) begin
      go_line[j] = '0;
      for (int i = 0; i < LINES; i++) begin
        go_line[j] = go_line[j] | ({5{go_target[j][i]}} & 5'(i));
      end
    end

    slot_stall = (elem_valid[0] & need_slot[0] & !spare_any) | (go[0] & elem_valid[1] & !second_slot_ok);

    for (int b = 0; b < 8; b++) begin
      merged_data[8*b +: 8] = elem_mask[1][b] ? elem_data[1][8*b +: 8] : elem_data[0][8*b +: 8];
    end
  end

  // input ring update
  logic [1:0]                  keep;
  logic [1:0]                  arrive_count;
  logic [40:0]                 arrive_word;
  logic [7:0]                  arrive_mask;
  logic [63:0]                 arrive_data;
  logic [RING_BITS-1:0]        tail_next;
  logic [COAL_PIPE-1:0]        fill_first;
  logic [COAL_PIPE-1:0]        fill_second;
  logic [COAL_PIPE-1:0]        drop;
  logic [1:0]                  go_count;

  always_comb begin
    // empty masks are taken and dropped
    keep[0] = drain_take[0] & (|drain_mask[0]);
    keep[1] = drain_take[1] & (|drain_mask[1]);
    arrive_count = 2'(keep[0]) + 2'(keep[1]);
    arrive_word = keep[0] ? drain_word[0] : drain_word[1];
    arrive_mask = keep[0] ? drain_mask[0] : drain_mask[1];
    arrive_data = keep[0] ? drain_data[0] : drain_data[1];
    tail_next = in_tail_q + RING_BITS'(1);
    go_count = 2'(go[0]) + 2'(go[1]);
    for (int p = 0; p < COAL_PIPE; p++) begin
      fill_first[p] = (arrive_count != 2'd0) & (in_tail_q == RING_BITS'(p));
      fill_second[p] = (arrive_count == 2'd2) & (tail_next == RING_BITS'(p));
      drop[p] = (go[0] & in_head_q == RING_BITS'(p)) | (go[1] & head_next == RING_BITS'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= '0;
      in_head_q <= '0;
      in_tail_q <= '0;
      in_count_q <= '0;
    end else begin
      in_valid_q <= (in_valid_q & ~drop) | fill_first | fill_second;
      in_head_q <= in_head_q + RING_BITS'(go_count);
      in_tail_q <= in_tail_q + RING_BITS'(arrive_count);
      in_count_q <= in_count_q - RING_COUNT'(go_count) + RING_COUNT'(arrive_count);
    end
  end

  // ring payload, gated per entry
  for (genvar p = 0; p < COAL_PIPE; p++) begin : g_ring
    logic entry_clk;

    vsq_clock_gate u_gate (
      .clk     (clk),
      .en      (fill_first[p] | fill_second[p]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill_first[p]) begin
        in_word_q[p] <= arrive_word;
        in_mask_q[p] <= arrive_mask;
        in_data_q[p] <= arrive_data;
      end
      if (fill_second[p]) begin
        in_word_q[p] <= drain_word[1];
        in_mask_q[p] <= drain_mask[1];
        in_data_q[p] <= drain_data[1];
      end
    end
  end

  // write stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q[0] <= go[0];
      write_valid_q[1] <= go[1] & !same_word;
    end
    write_row_q <= go_line;
    write_slot_q <= go_slot;
    write_slotted_q[0] <= !look_full[0];
    write_slotted_q[1] <= same_line ? !look_full[0] : !look_full[1];
    write_column_q[0] <= elem_word[0][2:0];
    write_column_q[1] <= elem_word[1][2:0];
    write_mask_q[1] <= elem_mask[1];
    write_data_q[1] <= elem_data[1];
    // two elements in one word are written as one, younger bytes on top
    if (go[1] && same_word) begin
      write_mask_q[0] <= elem_mask[0] | elem_mask[1];
      write_data_q[0] <= merged_data;
    end else begin
      write_mask_q[0] <= elem_mask[0];
      write_data_q[0] <= elem_data[0];
    end
  end

  // column writes, oldest first in each column
  logic [PENDING-1:0]              pending_first;
  logic [PENDING-1:0]              pending_stay;
  logic [7:0]                      column_busy;
  logic [1:0]                      write_direct;
  logic [1:0]                      write_park;
  logic [PENDING-1:0]              enter_first;
  logic [PENDING-1:0]              enter_second;
  logic [PENDING-1:0]              open_spot;
  logic [PENDING-1:0]              open_spot_next;
  logic [2:0]                      pending_count;
  logic [2:0]                      pending_bound;

  always_comb begin
    column_busy = '0;
    for (int k = 0; k < PENDING; k++) begin
      pending_first[k] = pending_valid_q[k];
      for (int a = 0; a < PENDING; a++) begin
        if (pending_valid_q[a] && pending_older_q[a][k] && pending_column_q[a] == pending_column_q[k]) begin
          pending_first[k] = 1'b0;
        end
      end
      if (pending_valid_q[k]) begin
        column_busy[pending_column_q[k]] = 1'b1;
      end
      pending_stay[k] = pending_valid_q[k] & !pending_first[k];
    end

    write_direct[0] = write_valid_q[0] & !column_busy[write_column_q[0]];
    write_direct[1] = write_valid_q[1] & !column_busy[write_column_q[1]] & !(write_valid_q[0] & write_column_q[0] == write_column_q[1]);
    write_park = write_valid_q & ~write_direct;

    column_wen = '0;
    column_waddr = '0;
    column_wdata = '0;
    column_wbytes = '0;
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < PENDING; k++) begin
        if (pending_first[k] && pending_column_q[k] == 3'(c)) begin
          column_wen[c] = 1'b1;
          column_waddr[c] = column_waddr[c] | pending_row_q[k];
          column_wdata[c] = column_wdata[c] | pending_data_q[k];
          column_wbytes[c] = column_wbytes[c] | pending_mask_q[k];
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (write_direct[j] && write_column_q[j] == 3'(c)) begin
          column_wen[c] = 1'b1;
          column_waddr[c] = column_waddr[c] | write_row_q[j];
          column_wdata[c] = column_wdata[c] | write_data_q[j];
          column_wbytes[c] = column_wbytes[c] | write_mask_q[j];
        end
      end
    end

    // parked writes take the lowest free positions
    open_spot = ~pending_stay;
    open_spot_next = '0;
    enter_first = '0;
    enter_second = '0;
    for (int k = PENDING - 1; k >= 0; k--) begin
      if (open_spot[k]) begin
        enter_first = '0;
        enter_first[k] = 1'b1;
      end
    end
    open_spot_next = open_spot & ~enter_first;
    for (int k = PENDING - 1; k >= 0; k--) begin
      if (open_spot_next[k]) begin
        enter_second = '0;
        enter_second[k] = 1'b1;
      end
    end
    if (!write_park[0]) begin
      enter_second = enter_first;
      enter_first = '0;
    end
    if (!write_park[1]) begin
      enter_second = '0;
    end

    // at least one parked write leaves each cycle; the room for two more is judged from registers only
    pending_count = '0;
    for (int k = 0; k < PENDING; k++) begin
      pending_count = pending_count + 3'(pending_valid_q[k]);
    end
    pending_bound = (pending_count == 3'd0 ? 3'd0 : pending_count - 3'd1) + 3'(write_valid_q[0]) + 3'(write_valid_q[1]);
    pending_room = pending_bound <= 3'(PENDING - 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= '0;
    end else begin
      pending_valid_q <= pending_stay | enter_first | enter_second;
    end
    for (int k = 0; k < PENDING; k++) begin
      for (int a = 0; a < PENDING; a++) begin
        if (enter_first[k] || enter_second[k]) begin
          pending_older_q[a][k] <= pending_stay[a] | (enter_first[a] & enter_second[k]);
        end else if (enter_first[a] || enter_second[a]) begin
          pending_older_q[a][k] <= 1'b0;
        end
      end
    end
  end

  // parked write payload, gated per position
  for (genvar k = 0; k < PENDING; k++) begin : g_pending
    logic entry_clk;

    vsq_clock_gate u_gate (
      .clk     (clk),
      .en      (enter_first[k] | enter_second[k]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (enter_first[k]) begin
        pending_column_q[k] <= write_column_q[0];
        pending_row_q[k] <= write_row_q[0];
        pending_mask_q[k] <= write_mask_q[0];
        pending_data_q[k] <= write_data_q[0];
      end
      if (enter_second[k]) begin
        pending_column_q[k] <= write_column_q[1];
        pending_row_q[k] <= write_row_q[1];
        pending_mask_q[k] <= write_mask_q[1];
        pending_data_q[k] <= write_data_q[1];
      end
    end
  end

  // mask buffer update
  logic [1:0][63:0]            write_bytes;
  logic [SLOTS-1:0][63:0]      slot_merged;
  logic [SLOTS-1:0]            slot_written;
  logic [SLOTS-1:0]            readback_into;
  logic [SLOTS-1:0]            slot_full;
  logic [LINES-1:0]            full_line;
  logic [SLOTS-1:0][LINES-1:0] slot_on_line;

  // The line masks are ORs of decoded terms. An indexed update in the slot loop is
  // synthesized as a chain of eight line selects, which is too deep for the cycle.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < LINES; i++) begin
        slot_on_line[s][i] = slot_line_q[s] == 5'(i);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      write_bytes[j] = line_bytes(write_column_q[j], write_mask_q[j]);
    end
    full_line = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_merged[s] = slot_mask_q[s];
      slot_written[s] = 1'b0;
      for (int j = 0; j < 2; j++) begin
        if (write_valid_q[j] && write_slotted_q[j] && write_slot_q[j] == 3'(s)) begin
          slot_merged[s] = slot_merged[s] | write_bytes[j];
          slot_written[s] = 1'b1;
        end
      end
      readback_into[s] = readback_valid_q & (readback_slot_q == 3'(s));
      if (readback_into[s]) begin
        slot_merged[s] = slot_merged[s] | mask_rdata;
      end
      slot_full[s] = slot_valid_q[s] & (&slot_merged[s]);
      full_line = full_line | (slot_on_line[s] & {LINES{slot_full[s]}});
    end
  end

  // slot to evict next cycle
  logic [SLOTS-1:0]            evict_candidate;
  logic [3:0][SLOTS-1:0]       evict_class;
  logic [2:0]                  evict_pick;
  logic                        evict_found;
  logic                        evict_cold;
  logic [3:0]                  spare_count;
  logic                        evict_go;

  always_comb begin
    spare_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      spare_count = spare_count + 4'(!slot_valid_q[s]);
      // a slot waiting for its readback is kept, as a line completed in it would never be seen full
      evict_candidate[s] = slot_valid_q[s] & !slot_full_q[s] & !slot_readback_q[s] & !(evict_valid_q & evict_slot_q == 3'(s)) & !(read_valid_q & slot_line_q[s] == read_line_q);
      evict_class[0][s] = evict_candidate[s] & (slot_age_q[s] == 3'd7);
      evict_class[1][s] = evict_candidate[s] & slot_age_q[s][2];
      evict_class[2][s] = evict_candidate[s] & slot_age_q[s][1];
      evict_class[3][s] = evict_candidate[s];
    end
    evict_pick = '0;
    evict_found = 1'b0;
    for (int g = 0; g < 4; g++) begin
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (evict_class[g][s] && !evict_found) begin
          evict_pick = 3'(s);
        end
      end
      evict_found = evict_found | (|evict_class[g]);
    end
    evict_cold = |evict_class[1];
    // slots idle for four cycles leave early, any slot leaves when an element waits for one
    evict_go = evict_found & (slot_stall | (evict_cold & spare_count < 4'd3));
  end

  // write-out selection
  logic                        lines_short;
  logic [LINES-1:0]            oldest;
  logic [LINES-1:0]            select_candidate;
  logic [LINES-1:0]            select_turn;
  logic [4:0]                  select_line;
  logic                        select_any;
  logic                        select_fire;
  logic                        read_pending;
  logic                        read_ready;
  logic                        read_issue;
  logic [SLOTS-1:0]            readback_candidate;
  logic [SLOTS-1:0]            readback_turn;
  logic [2:0]                  readback_pick;
  logic [SLOTS-1:0]            readback_turn_next;
  logic                        readback_issue;
  logic [1:0]                  issue_by;
  logic [1:0]                  fire_by;
  logic [1:0]                  readback_by;

  always_comb begin
    // with more than 28 lines open the oldest leaves, which covers the write-out latency
    lines_short = (order_count_q > 6'd28);
    // a selected line leaves the order a cycle later, so the next one may be the oldest
    oldest = '0;
    oldest[order_q[0]] = 1'b1;
    if (read_new_q && order_q[0] == read_line_q) begin
      oldest = '0;
      oldest[order_q[1]] = 1'b1;
    end
    for (int i = 0; i < LINES; i++) begin
      select_candidate[i] = active[i] & (want_q[i] | flush_all | !cfg_merge | (lines_short & oldest[i]));
    end
    select_turn = select_candidate & turn_mask_q;
    select_any = |select_candidate;
    select_line = (|select_turn) ? one_index(lowest_one(select_turn)) : one_index(lowest_one(select_candidate));

    // no read while a write to the row is still on its way
    read_pending = evict_valid_q & (evict_row_q == read_line_q);
    for (int j = 0; j < 2; j++) begin
      read_pending = read_pending | (write_valid_q[j] & write_row_q[j] == read_line_q);
    end
    for (int k = 0; k < PENDING; k++) begin
      read_pending = read_pending | (pending_valid_q[k] & pending_row_q[k] == read_line_q);
    end
    read_ready = read_valid_q & !read_pending;

    // the mask read port is shared with readback, and its output holds the line being offered.
    // Readbacks go round the slots, because a slot that waits for one is never evicted.
    for (int s = 0; s < SLOTS; s++) begin
      readback_candidate[s] = slot_valid_q[s] & slot_readback_q[s] & !(evict_valid_q & evict_slot_q == 3'(s));
    end
    readback_turn = readback_candidate & readback_turn_q;
    readback_pick = (|readback_turn) ? 3'(lowest_index16(16'(readback_turn))) : 3'(lowest_index16(16'(readback_candidate)));
    readback_turn_next = ~((SLOTS'(2) << readback_pick) - SLOTS'(1));

    // wo_take arrives late from l1_ready. Every state that it touches is computed for both
    // values (index 1 when the output register is taken) and picked by it in the last level.
    for (int t = 0; t < 2; t++) begin
      issue_by[t] = read_ready & (!out_valid_q | t[0]);
      fire_by[t] = select_any & (!read_valid_q | issue_by[t]);
      readback_by[t] = (|readback_candidate) & !read_ready & (!out_valid_q | t[0]);
    end
    read_issue = wo_take ? issue_by[1] : issue_by[0];
    select_fire = wo_take ? fire_by[1] : fire_by[0];
    readback_issue = wo_take ? readback_by[1] : readback_by[0];
  end

  // macro ports
  always_comb begin
    mask_ren = read_issue | readback_issue;
    mask_raddr = read_ready ? read_line_q : slot_line_q[readback_pick];
    mask_wen = evict_valid_q;
    mask_waddr = evict_row_q;
    mask_wdata = slot_merged[evict_slot_q];
    // a line leaving the buffer the first time writes its whole row
    mask_wmask = slot_fresh_q[evict_slot_q] ? '1 : slot_merged[evict_slot_q];
  end

  for (genvar c = 0; c < 8; c++) begin : g_column
    vsq_ram_2p u_col (
      .clk     (clk),
      .scan_en (scan_en),
      .ren     (read_issue),
      .raddr   ({1'b0, read_line_q}),
      .rdata   (column_rdata[c]),
      .wen     (column_wen[c]),
      .waddr   ({1'b0, column_waddr[c]}),
      .wdata   (column_wdata[c]),
      .wmask   (byte_bits(column_wbytes[c]))
    );
  end

  vsq_ram_2p u_mask (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (mask_ren),
    .raddr   ({1'b0, mask_raddr}),
    .rdata   (mask_rdata),
    .wen     (mask_wen),
    .waddr   ({1'b0, mask_waddr}),
    .wdata   (mask_wdata),
    .wmask   (mask_wmask)
  );

  // mask buffer registers
  logic [SLOTS-1:0]            slot_assign;
  logic [SLOTS-1:0]            slot_assign_second;
  logic [1:0][SLOTS-1:0]       slot_release;
  logic [1:0][SLOTS-1:0]       slot_valid_by;
  logic [1:0][SLOTS-1:0]       slot_full_by;
  logic [1:0][SLOTS-1:0]       slot_readback_by;
  logic [1:0][SLOTS-1:0]       readback_turn_by;
  logic                        read_buffered;
  logic [2:0]                  read_slot;

  always_comb begin
    read_buffered = buffered_q[read_line_q];
    read_slot = slot_of_q[read_line_q];
    for (int t = 0; t < 2; t++) begin
      readback_turn_by[t] = readback_by[t] ? readback_turn_next : readback_turn_q;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_assign_second[s] = go[1] & need_slot[1] & go_new_slot[1][s];
      slot_assign[s] = (go[0] & need_slot[0] & go_new_slot[0][s]) | slot_assign_second[s];
      for (int t = 0; t < 2; t++) begin
        slot_release[t][s] = slot_full_q[s] | (evict_valid_q & evict_slot_q == 3'(s)) | (issue_by[t] & read_buffered & read_slot == 3'(s));
        slot_valid_by[t][s] = slot_assign[s] | (slot_valid_q[s] & !slot_release[t][s]);
        slot_full_by[t][s] = slot_full[s] & !slot_release[t][s];
        if (slot_assign[s]) begin
          slot_readback_by[t][s] = slot_assign_second[s] ? !need_line[1] : !need_line[0];
        end else begin
          slot_readback_by[t][s] = slot_readback_q[s] & !(readback_by[t] & readback_pick == 3'(s));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      slot_full_q <= '0;
      evict_valid_q <= 1'b0;
      readback_valid_q <= 1'b0;
      readback_turn_q <= '0;
    end else begin
      slot_valid_q <= wo_take ? slot_valid_by[1] : slot_valid_by[0];
      slot_full_q <= wo_take ? slot_full_by[1] : slot_full_by[0];
      evict_valid_q <= evict_go;
      readback_valid_q <= readback_issue;
      readback_turn_q <= wo_take ? readback_turn_by[1] : readback_turn_by[0];
    end
    evict_slot_q <= evict_pick;
    evict_row_q <= slot_line_q[evict_pick];
    evict_line_q <= '0;
    evict_line_q[slot_line_q[evict_pick]] <= evict_go;
    readback_slot_q <= readback_pick;
    slot_readback_q <= wo_take ? slot_readback_by[1] : slot_readback_by[0];
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_assign[s]) begin
        slot_line_q[s] <= slot_assign_second[s] ? go_line[1] : go_line[0];
        slot_age_q[s] <= '0;
      end else begin
        if (slot_written[s]) begin
          slot_age_q[s] <= '0;
        end else if (slot_age_q[s] != 3'd7) begin
          slot_age_q[s] <= slot_age_q[s] + 3'd1;
        end
      end
    end
  end

  // Slot payload, gated per slot. An assignment takes the first spare slot, or the last
  // when two are spare, so those terms stand in for slot_assign and its late tag search.
  // slot_line_q stays on the free clock, since it starts the paths to buffered_q, which
  // lose too much of the cycle when launched behind this gate.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    vsq_clock_gate u_gate (
      .clk     (clk),
      .en      (spare_first_slot[s] | (spare_last_slot[s] & spare_two) | slot_written[s] | readback_into[s]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_assign[s]) begin
        slot_fresh_q[s] <= slot_assign_second[s] ? need_line[1] : need_line[0];
        slot_mask_q[s] <= '0;
      end else begin
        slot_mask_q[s] <= slot_merged[s];
      end
    end
  end

  // line state
  logic [LINES-1:0]            alloc;
  logic [LINES-1:0]            line_written;
  logic [LINES-1:0]            buffer_enter;
  logic [1:0][LINES-1:0]       enter_line;
  logic [LINES-1:0]            buffer_leave;
  logic [LINES-1:0]            idle_expire;
  logic [LINES-1:0]            read_one;
  logic [LINES-1:0]            out_one;
  logic [LINES-1:0]            select_one;
  logic [1:0][LINES-1:0]       open_by;
  logic [1:0][LINES-1:0]       closing_by;
  logic [1:0][LINES-1:0]       buffered_by;
  logic [37:0]                 tag_low_data;
  logic                        alloc_low;
  logic                        alloc_high;
  logic [37:0]                 tag_high_data;

  always_comb begin
    alloc_low = (go[0] & need_line[0] & first_low) | (go[1] & need_line[1] & second_low);
    alloc_high = (go[0] & need_line[0] & !first_low) | (go[1] & need_line[1] & !second_low);
    alloc = (free_low_line & {LINES{alloc_low}}) | (free_high_line & {LINES{alloc_high}});
    // each half takes its new tag from one of the two elements
    tag_low_data = (need_line[0] & first_low) ? look_line[0] : look_line[1];
    tag_high_data = (need_line[0] & !first_low) ? look_line[0] : look_line[1];
    line_written = '0;
    for (int j = 0; j < 2; j++) begin
      line_written[write_row_q[j]] = line_written[write_row_q[j]] | write_valid_q[j];
      enter_line[j] = go_target[j] & {LINES{go[j] & need_slot[j]}};
    end
    buffer_enter = enter_line[0] | enter_line[1];
    buffer_leave = evict_line_q;
    for (int s = 0; s < SLOTS; s++) begin
      buffer_leave = buffer_leave | (slot_on_line[s] & {LINES{slot_full_q[s]}});
    end
    read_one = '0;
    read_one[read_line_q] = 1'b1;
    out_one = '0;
    out_one[out_line_q] = 1'b1;
    select_one = '0;
    select_one[select_line] = 1'b1;
    for (int t = 0; t < 2; t++) begin
      open_by[t] = alloc | (open_q & ~(out_one & {LINES{t[0]}}));
      closing_by[t] = (select_one & {LINES{fire_by[t]}}) | (closing_q & ~(out_one & {LINES{t[0]}}));
      buffered_by[t] = buffer_enter | (buffered_q & ~buffer_leave & ~(read_one & {LINES{issue_by[t]}}));
    end
    for (int i = 0; i < LINES; i++) begin
      idle_expire[i] = active[i] & !line_written[i] & idle_tick_q & (idle_ticks_q[i] == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= '0;
      closing_q <= '0;
      want_q <= '0;
      buffered_q <= '0;
      full_q <= '0;
    end else begin
      open_q <= wo_take ? open_by[1] : open_by[0];
      closing_q <= wo_take ? closing_by[1] : closing_by[0];
      want_q <= ~alloc & (want_q | (line_hit & open_q) | idle_expire | full_line);
      buffered_q <= wo_take ? buffered_by[1] : buffered_by[0];
      full_q <= ~alloc & (full_q | full_line);
    end
    for (int i = 0; i < LINES; i++) begin
      if (buffer_enter[i]) begin
        slot_of_q[i] <= enter_line[0][i] ? go_slot[0] : go_slot[1];
      end
      if (alloc[i]) begin
        row_valid_q[i] <= 1'b0;
      end else if (evict_line_q[i]) begin
        row_valid_q[i] <= 1'b1;
      end
      if (line_written[i]) begin
        idle_ticks_q[i] <= '0;
      end else if (idle_tick_q && idle_ticks_q[i] != 2'd3) begin
        idle_ticks_q[i] <= idle_ticks_q[i] + 2'd1;
      end
    end
  end

  // idle time in coarse steps of half the setting. A line expires at the third tick after
  // its last write, which is between the idle time and one and a half times it.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_timer_q <= '0;
      idle_tick_q <= 1'b0;
    end else begin
      idle_tick_q <= (cfg_idle != 8'd0) & (idle_timer_q <= 8'd1);
      if (idle_timer_q <= 8'd1) begin
        idle_timer_q <= {1'b0, cfg_idle[7:1]};
      end else begin
        idle_timer_q <= idle_timer_q - 8'd1;
      end
    end
  end

  // line tags, each behind its own clock gate
  for (genvar i = 0; i < LINES; i++) begin : g_tag
    logic        tag_clk;
    logic [37:0] line_tag_q;

    vsq_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (alloc[i]),
      .test_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      line_tag_q <= (i < LINES / 2) ? tag_low_data : tag_high_data;
    end

    assign tag_q[i] = line_tag_q;
  end

  // allocation order, the oldest open line at position 0. New lines join it a cycle after
  // their allocation, which is still before their selection for write-out can remove them.
  logic [LINES-1:0]            order_match;
  logic [LINES-1:0]            order_shift;
  logic [5:0]                  order_kept;
  logic [1:0]                  order_add;
  logic [LINES-1:0][4:0]       order_d;

  always_comb begin
    order_shift = '0;
    for (int p = 0; p < LINES; p++) begin
      order_match[p] = read_new_q & (6'(p) < order_count_q) & (order_q[p] == read_line_q);
      if (p == 0) begin
        order_shift[p] = order_match[p];
      end else begin
        order_shift[p] = order_shift[p - 1] | order_match[p];
      end
    end
    order_kept = order_count_q - 6'(|order_match);
    order_add = 2'(order_new_valid_q[0]) + 2'(order_new_valid_q[1]);
    for (int p = 0; p < LINES; p++) begin
      order_d[p] = order_q[p];
      if (order_shift[p] && p < LINES - 1) begin
        order_d[p] = order_q[(p + 1) % LINES];
      end
      if (6'(p) == order_kept && order_add != 2'd0) begin
        order_d[p] = order_new_valid_q[0] ? order_new_line_q[0] : order_new_line_q[1];
      end
      if (6'(p) == order_kept + 6'd1 && order_add == 2'd2) begin
        order_d[p] = order_new_line_q[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count_q <= '0;
      order_new_valid_q <= '0;
    end else begin
      order_count_q <= order_kept + 6'(order_add);
      order_new_valid_q[0] <= go[0] & need_line[0];
      order_new_valid_q[1] <= go[1] & need_line[1];
    end
    order_new_line_q <= go_line;
  end

  // the order moves only on a removal or an addition
  logic order_clk;

  vsq_clock_gate u_order_gate (
    .clk     (clk),
    .en      (read_new_q | (|order_new_valid_q)),
    .test_en (scan_en),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_q <= order_d;
  end

  // write-out stages
  logic [LINES-1:0]            turn_next;
  logic [1:0][LINES-1:0]       turn_by;
  logic [1:0][4:0]             read_line_by;

  always_comb begin
    turn_next = ~((LINES'(2) << select_line) - LINES'(1));
    for (int t = 0; t < 2; t++) begin
      turn_by[t] = fire_by[t] ? turn_next : turn_mask_q;
      read_line_by[t] = fire_by[t] ? select_line : read_line_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_mask_q <= '0;
      read_valid_q <= 1'b0;
      read_new_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      turn_mask_q <= wo_take ? turn_by[1] : turn_by[0];
      read_valid_q <= wo_take ? (fire_by[1] | (read_valid_q & !issue_by[1])) : (fire_by[0] | (read_valid_q & !issue_by[0]));
      read_new_q <= select_fire;
      out_valid_q <= wo_take ? issue_by[1] : (issue_by[0] | out_valid_q);
    end
    read_line_q <= wo_take ? read_line_by[1] : read_line_by[0];
  end

  // a read issues only when it is ready, whichever value wo_take has
  logic out_clk;

  vsq_clock_gate u_out_gate (
    .clk     (clk),
    .en      (read_ready),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (read_issue) begin
      out_line_q <= read_line_q;
      out_buffer_mask_q <= (read_buffered ? slot_mask_q[read_slot] : '0) | {64{full_q[read_line_q]}};
      out_row_valid_q <= row_valid_q[read_line_q];
    end
  end

  // outputs
  always_comb begin
    idle = !(|open_q) & !(|in_valid_q);
    line_valid = open_q;
    line_addr = tag_q;
    pipe_valid = in_valid_q;
    for (int p = 0; p < COAL_PIPE; p++) begin
      pipe_line[p] = in_word_q[p][40:3];
    end
    wo_valid = out_valid_q;
    wo_line = tag_q[out_line_q];
    wo_data = column_rdata;
    wo_mask = out_buffer_mask_q | ({64{out_row_valid_q}} & mask_rdata);
  end

endmodule
