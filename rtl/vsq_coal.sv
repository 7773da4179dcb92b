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

  function automatic logic [63:0] byte_bits(input logic [7:0] mask);
    for (int b = 0; b < 8; b++) begin
      byte_bits[8*b +: 8] = {8{mask[b]}};
    end
  endfunction

  function automatic logic [63:0] line_bytes(input logic [2:0] column, input logic [7:0] mask);
    line_bytes = 64'(mask) << (8 * column);
  endfunction

  // input queue, position 0 is the oldest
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
  logic [LINES-1:0][7:0]       idle_count_q;

  // allocation order of the open lines that are not closing
  logic [LINES-1:0][4:0]       order_q;
  logic [5:0]                  order_count_q;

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
  logic                        readback_valid_q;
  logic [2:0]                  readback_slot_q;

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
    drain_take[0] = drain_valid[0] & !flush_all & !in_valid_q[COAL_PIPE-1];
    drain_take[1] = drain_valid[1] & drain_take[0] & !in_valid_q[COAL_PIPE-2];
  end

  // free lines and slots
  logic [4:0] free_low;
  logic [4:0] free_high;
  logic       free_low_any;
  logic       free_high_any;
  logic [LINES-1:0] free_low_line;
  logic [LINES-1:0] free_high_line;
  logic [2:0] spare_first;
  logic [2:0] spare_last;
  logic       spare_any;
  logic       spare_two;

  always_comb begin
    // each half of the lines takes at most one allocation a cycle, so its tags need one write port
    free_low = '0;
    free_high = '0;
    for (int i = LINES / 2 - 1; i >= 0; i--) begin
      if (!open_q[i]) begin
        free_low = 5'(i);
      end
    end
    for (int i = LINES / 2; i < LINES; i++) begin
      if (!open_q[i]) begin
        free_high = 5'(i);
      end
    end
    free_low_any = !(&open_q[LINES/2-1:0]);
    free_high_any = !(&open_q[LINES-1:LINES/2]);
    free_low_line = '0;
    free_low_line[free_low] = free_low_any;
    free_high_line = '0;
    free_high_line[free_high] = free_high_any;

    spare_first = '0;
    spare_last = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid_q[s]) begin
        spare_first = 3'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_valid_q[s]) begin
        spare_last = 3'(s);
      end
    end
    spare_any = !(&slot_valid_q);
    spare_two = spare_any & (spare_first != spare_last);
  end

  // tag lookup for the two oldest queue positions
  logic [LINES-1:0]            active;
  logic [LINES-1:0]            evict_line;
  logic [LINES-1:0]            buffered_now;
  logic [1:0][37:0]            look_line;
  logic [1:0][LINES-1:0]       look_hits;
  logic [1:0]                  look_hit;
  logic [1:0][4:0]             look_index;
  logic [1:0]                  look_buffered;
  logic [1:0]                  look_full;
  logic [1:0][2:0]             look_slot;

  always_comb begin
    active = open_q & ~closing_q;
    evict_line = '0;
    evict_line[slot_line_q[evict_slot_q]] = evict_valid_q;
    // a line whose slot is being evicted must take a new slot, a full line needs none
    buffered_now = buffered_q & ~evict_line & ~full_q;
    for (int j = 0; j < 2; j++) begin
      look_line[j] = in_word_q[j][40:3];
      look_index[j] = '0;
      look_slot[j] = '0;
      for (int i = 0; i < LINES; i++) begin
        look_hits[j][i] = active[i] & (tag_q[i] == look_line[j]);
        look_index[j] = look_index[j] | ({5{look_hits[j][i]}} & 5'(i));
        look_slot[j] = look_slot[j] | ({3{look_hits[j][i]}} & slot_of_q[i]);
      end
      look_hit[j] = |look_hits[j];
      look_buffered[j] = |(look_hits[j] & buffered_now);
      look_full[j] = |(look_hits[j] & full_q);
    end
  end

  // advance decision
  logic [1:0]       go;
  logic [1:0]       need_line;
  logic [1:0]       need_slot;
  logic [1:0][4:0]  go_line;
  logic [1:0][2:0]  go_slot;
  logic             same_line;
  logic             same_word;
  logic             second_slot_ok;
  logic             first_low;
  logic             second_low;
  logic             second_line_ok;
  logic             slot_stall;
  logic             pending_room;
  logic [63:0]      merged_data;

  always_comb begin
    same_line = look_line[0] == look_line[1];
    same_word = in_word_q[0] == in_word_q[1];

    need_line[0] = !look_hit[0];
    need_slot[0] = !look_buffered[0] & !look_full[0];
    first_low = free_low_any;
    go_line[0] = need_line[0] ? (first_low ? free_low : free_high) : look_index[0];
    go_slot[0] = need_slot[0] ? spare_first : look_slot[0];
    // with merging off an element waits until the open line it hits is on its way out
    go[0] = in_valid_q[0] & (!need_line[0] | free_low_any | free_high_any) & (!need_slot[0] | spare_any) & (cfg_merge | !look_hit[0]);

    // the second element shares the line of the first, else takes a line from the other half
    need_line[1] = !same_line & !look_hit[1];
    need_slot[1] = !same_line & !look_buffered[1] & !look_full[1];
    second_low = !need_line[0] & free_low_any;
    second_line_ok = need_line[0] ? (first_low & free_high_any) : (free_low_any | free_high_any);
    go_line[1] = same_line ? go_line[0] : (need_line[1] ? (second_low ? free_low : free_high) : look_index[1]);
    go_slot[1] = same_line ? go_slot[0] : (!need_slot[1] ? look_slot[1] : (need_slot[0] ? spare_last : spare_first));
    second_slot_ok = !need_slot[1] | (need_slot[0] ? spare_two : spare_any);
    go[1] = go[0] & in_valid_q[1] & (!need_line[1] | second_line_ok) & second_slot_ok & (same_word | pending_room) & (cfg_merge | (!same_line & !look_hit[1]));

    slot_stall = (in_valid_q[0] & need_slot[0] & !spare_any) | (go[0] & in_valid_q[1] & !second_slot_ok);

    for (int b = 0; b < 8; b++) begin
      merged_data[8*b +: 8] = in_mask_q[1][b] ? in_data_q[1][8*b +: 8] : in_data_q[0][8*b +: 8];
    end
  end

  // input queue update
  logic [COAL_PIPE+1:0]        extend_valid;
  logic [COAL_PIPE+1:0][40:0]  extend_word;
  logic [COAL_PIPE+1:0][7:0]   extend_mask;
  logic [COAL_PIPE+1:0][63:0]  extend_data;
  logic [COAL_PIPE-1:0]        shift_valid;
  logic [COAL_PIPE+1:0]        filled;
  logic [1:0]                  keep;
  logic [1:0]                  arrive_count;
  logic [40:0]                 arrive_word;
  logic [7:0]                  arrive_mask;
  logic [63:0]                 arrive_data;
  logic [COAL_PIPE-1:0]        in_valid_d;
  logic [COAL_PIPE-1:0][40:0]  in_word_d;
  logic [COAL_PIPE-1:0][7:0]   in_mask_d;
  logic [COAL_PIPE-1:0][63:0]  in_data_d;

  always_comb begin
    extend_valid = {2'b00, in_valid_q};
    extend_word = {82'd0, in_word_q};
    extend_mask = {16'd0, in_mask_q};
    extend_data = {128'd0, in_data_q};

    // empty masks are taken and dropped
    keep[0] = drain_take[0] & (|drain_mask[0]);
    keep[1] = drain_take[1] & (|drain_mask[1]);
    arrive_count = 2'(keep[0]) + 2'(keep[1]);
    arrive_word = keep[0] ? drain_word[0] : drain_word[1];
    arrive_mask = keep[0] ? drain_mask[0] : drain_mask[1];
    arrive_data = keep[0] ? drain_data[0] : drain_data[1];

    for (int p = 0; p < COAL_PIPE; p++) begin
      if (go[1]) begin
        shift_valid[p] = extend_valid[p + 2];
        in_word_d[p] = extend_word[p + 2];
        in_mask_d[p] = extend_mask[p + 2];
        in_data_d[p] = extend_data[p + 2];
      end else if (go[0]) begin
        shift_valid[p] = extend_valid[p + 1];
        in_word_d[p] = extend_word[p + 1];
        in_mask_d[p] = extend_mask[p + 1];
        in_data_d[p] = extend_data[p + 1];
      end else begin
        shift_valid[p] = extend_valid[p];
        in_word_d[p] = extend_word[p];
        in_mask_d[p] = extend_mask[p];
        in_data_d[p] = extend_data[p];
      end
    end

    filled = {shift_valid, 2'b11};
    for (int p = 0; p < COAL_PIPE; p++) begin
      in_valid_d[p] = shift_valid[p];
      if (!filled[p + 2] && filled[p + 1] && arrive_count != 2'd0) begin
        in_valid_d[p] = 1'b1;
        in_word_d[p] = arrive_word;
        in_mask_d[p] = arrive_mask;
        in_data_d[p] = arrive_data;
      end
      if (!filled[p + 2] && !filled[p + 1] && filled[p] && arrive_count == 2'd2) begin
        in_valid_d[p] = 1'b1;
        in_word_d[p] = drain_word[1];
        in_mask_d[p] = drain_mask[1];
        in_data_d[p] = drain_data[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= in_valid_d;
    end
    in_word_q <= in_word_d;
    in_mask_q <= in_mask_d;
    in_data_q <= in_data_d;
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
    write_column_q[0] <= in_word_q[0][2:0];
    write_column_q[1] <= in_word_q[1][2:0];
    write_mask_q[1] <= in_mask_q[1];
    write_data_q[1] <= in_data_q[1];
    // two elements in one word are written as one, younger bytes on top
    if (go[1] && same_word) begin
      write_mask_q[0] <= in_mask_q[0] | in_mask_q[1];
      write_data_q[0] <= merged_data;
    end else begin
      write_mask_q[0] <= in_mask_q[0];
      write_data_q[0] <= in_data_q[0];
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
      for (int a = 0; a < PENDING; a++) begin
        if (enter_first[k] || enter_second[k]) begin
          pending_older_q[a][k] <= pending_stay[a] | (enter_first[a] & enter_second[k]);
        end else if (enter_first[a] || enter_second[a]) begin
          pending_older_q[a][k] <= 1'b0;
        end
      end
    end
  end

  // mask buffer update
  logic [1:0][63:0]            write_bytes;
  logic [SLOTS-1:0][63:0]      slot_merged;
  logic [SLOTS-1:0]            slot_written;
  logic [SLOTS-1:0]            slot_full;
  logic [LINES-1:0]            full_line;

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
      if (readback_valid_q && readback_slot_q == 3'(s)) begin
        slot_merged[s] = slot_merged[s] | mask_rdata;
      end
      slot_full[s] = slot_valid_q[s] & (&slot_merged[s]);
      if (slot_full[s]) begin
        full_line[slot_line_q[s]] = 1'b1;
      end
    end
  end

  // slot to evict next cycle
  logic [SLOTS-1:0]            evict_candidate;
  logic [4:0][SLOTS-1:0]       evict_class;
  logic [2:0]                  evict_pick;
  logic                        evict_found;
  logic                        evict_cold;
  logic [3:0]                  spare_count;
  logic                        evict_go;

  always_comb begin
    spare_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      spare_count = spare_count + 4'(!slot_valid_q[s]);
      evict_candidate[s] = slot_valid_q[s] & !slot_full_q[s] & !(evict_valid_q & evict_slot_q == 3'(s)) & !(read_valid_q & slot_line_q[s] == read_line_q);
      // a slot waiting for its readback goes last, or the line may never be seen full
      evict_class[0][s] = evict_candidate[s] & !slot_readback_q[s] & (slot_age_q[s] == 3'd7);
      evict_class[1][s] = evict_candidate[s] & !slot_readback_q[s] & slot_age_q[s][2];
      evict_class[2][s] = evict_candidate[s] & !slot_readback_q[s] & slot_age_q[s][1];
      evict_class[3][s] = evict_candidate[s] & !slot_readback_q[s];
      evict_class[4][s] = evict_candidate[s];
    end
    evict_pick = '0;
    evict_found = 1'b0;
    for (int g = 0; g < 5; g++) begin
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
  logic                        out_free;
  logic                        read_issue;
  logic [SLOTS-1:0]            readback_candidate;
  logic [2:0]                  readback_pick;
  logic                        readback_issue;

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
    select_line = '0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (select_candidate[i]) begin
        select_line = 5'(i);
      end
    end
    if (|select_turn) begin
      for (int i = LINES - 1; i >= 0; i--) begin
        if (select_turn[i]) begin
          select_line = 5'(i);
        end
      end
    end

    // no read while a write to the row is still on its way
    read_pending = evict_valid_q & (slot_line_q[evict_slot_q] == read_line_q);
    for (int j = 0; j < 2; j++) begin
      read_pending = read_pending | (write_valid_q[j] & write_row_q[j] == read_line_q);
    end
    for (int k = 0; k < PENDING; k++) begin
      read_pending = read_pending | (pending_valid_q[k] & pending_row_q[k] == read_line_q);
    end
    read_ready = read_valid_q & !read_pending;
    out_free = !out_valid_q | wo_take;
    read_issue = read_ready & out_free;
    select_fire = select_any & (!read_valid_q | read_issue);

    // the mask read port is shared with readback, and its output holds the line being offered
    readback_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      readback_candidate[s] = slot_valid_q[s] & slot_readback_q[s] & !(evict_valid_q & evict_slot_q == 3'(s));
      if (readback_candidate[s]) begin
        readback_pick = 3'(s);
      end
    end
    readback_issue = (|readback_candidate) & !read_ready & out_free;
  end

  // macro ports
  always_comb begin
    mask_ren = read_issue | readback_issue;
    mask_raddr = read_ready ? read_line_q : slot_line_q[readback_pick];
    mask_wen = evict_valid_q;
    mask_waddr = slot_line_q[evict_slot_q];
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
  logic [SLOTS-1:0]            slot_release;
  logic                        read_buffered;
  logic [2:0]                  read_slot;

  always_comb begin
    read_buffered = buffered_q[read_line_q];
    read_slot = slot_of_q[read_line_q];
    for (int s = 0; s < SLOTS; s++) begin
      slot_assign_second[s] = go[1] & need_slot[1] & (go_slot[1] == 3'(s));
      slot_assign[s] = (go[0] & need_slot[0] & (go_slot[0] == 3'(s))) | slot_assign_second[s];
      slot_release[s] = slot_full_q[s] | (evict_valid_q & evict_slot_q == 3'(s)) | (read_issue & read_buffered & read_slot == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      slot_full_q <= '0;
      evict_valid_q <= 1'b0;
      readback_valid_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_assign | (slot_valid_q & ~slot_release);
      slot_full_q <= slot_full & ~slot_release;
      evict_valid_q <= evict_go;
      readback_valid_q <= readback_issue;
    end
    evict_slot_q <= evict_pick;
    readback_slot_q <= readback_pick;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_assign[s]) begin
        slot_line_q[s] <= slot_assign_second[s] ? go_line[1] : go_line[0];
        slot_fresh_q[s] <= slot_assign_second[s] ? need_line[1] : need_line[0];
        slot_readback_q[s] <= slot_assign_second[s] ? !need_line[1] : !need_line[0];
        slot_mask_q[s] <= '0;
        slot_age_q[s] <= '0;
      end else begin
        slot_mask_q[s] <= slot_merged[s];
        if (readback_issue && readback_pick == 3'(s)) begin
          slot_readback_q[s] <= 1'b0;
        end
        if (slot_written[s]) begin
          slot_age_q[s] <= '0;
        end else if (slot_age_q[s] != 3'd7) begin
          slot_age_q[s] <= slot_age_q[s] + 3'd1;
        end
      end
    end
  end

  // line state
  logic [LINES-1:0]            alloc;
  logic [LINES-1:0]            line_written;
  logic [LINES-1:0]            buffer_enter;
  logic [LINES-1:0]            buffer_leave;
  logic [LINES-1:0]            idle_expire;
  logic [LINES-1:0]            taken;
  logic [LINES-1:0]            selected;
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
    buffer_enter = '0;
    for (int j = 0; j < 2; j++) begin
      line_written[write_row_q[j]] = line_written[write_row_q[j]] | write_valid_q[j];
      buffer_enter[go_line[j]] = buffer_enter[go_line[j]] | (go[j] & need_slot[j]);
    end
    buffer_leave = evict_line;
    for (int s = 0; s < SLOTS; s++) begin
      buffer_leave[slot_line_q[s]] = buffer_leave[slot_line_q[s]] | slot_full_q[s];
    end
    buffer_leave[read_line_q] = buffer_leave[read_line_q] | read_issue;
    taken = '0;
    taken[out_line_q] = wo_take;
    selected = '0;
    selected[select_line] = select_fire;
    for (int i = 0; i < LINES; i++) begin
      idle_expire[i] = active[i] & !line_written[i] & (idle_count_q[i] == 8'd1);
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
      open_q <= alloc | (open_q & ~taken);
      closing_q <= selected | (closing_q & ~taken);
      want_q <= ~alloc & (want_q | (line_hit & open_q) | idle_expire | full_line);
      buffered_q <= buffer_enter | (buffered_q & ~buffer_leave);
      full_q <= ~alloc & (full_q | full_line);
    end
    for (int i = 0; i < LINES; i++) begin
      if (buffer_enter[i]) begin
        slot_of_q[i] <= (go[0] & need_slot[0] & go_line[0] == 5'(i)) ? go_slot[0] : go_slot[1];
      end
      if (alloc[i]) begin
        row_valid_q[i] <= 1'b0;
      end else if (evict_line[i]) begin
        row_valid_q[i] <= 1'b1;
      end
      if (line_written[i]) begin
        idle_count_q[i] <= cfg_idle;
      end else if (open_q[i] && idle_count_q[i] != 8'd0) begin
        idle_count_q[i] <= idle_count_q[i] - 8'd1;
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

  // allocation order, the oldest open line at position 0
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
    order_add = 2'(go[0] & need_line[0]) + 2'(go[1] & need_line[1]);
    for (int p = 0; p < LINES; p++) begin
      order_d[p] = order_q[p];
      if (order_shift[p] && p < LINES - 1) begin
        order_d[p] = order_q[(p + 1) % LINES];
      end
      if (6'(p) == order_kept && order_add != 2'd0) begin
        order_d[p] = (go[0] & need_line[0]) ? go_line[0] : go_line[1];
      end
      if (6'(p) == order_kept + 6'd1 && order_add == 2'd2) begin
        order_d[p] = go_line[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count_q <= '0;
    end else begin
      order_count_q <= order_kept + 6'(order_add);
    end
    order_q <= order_d;
  end

  // write-out stages
  always_ff @(posedge clk) begin
    if (rst) begin
      turn_mask_q <= '0;
      read_valid_q <= 1'b0;
      read_new_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (select_fire) begin
        turn_mask_q <= ~((LINES'(2) << select_line) - LINES'(1));
      end
      read_valid_q <= select_fire | (read_valid_q & !read_issue);
      read_new_q <= select_fire;
      out_valid_q <= read_issue | (out_valid_q & !wo_take);
    end
    if (select_fire) begin
      read_line_q <= select_line;
    end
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
