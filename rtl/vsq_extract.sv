module vsq_extract (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_ready,
  input  logic               scan_en,

  // store data
  input  logic               sd_valid,
  output logic               sd_ready,
  input  logic [255:0]       sd_data,
  input  logic [31:0]        sd_en,

  // dispatch port register
  input  logic               dq_valid,
  input  logic [1:0]         dq_kind,
  input  logic [4:0]         dq_tag,
  input  logic [2:0]         dq_nf,
  input  logic [1:0]         dq_eew,
  input  logic [9:0]         dq_vl,

  // flush
  input  logic               flush_now,
  input  logic [15:0]        flush_kill,

  // element pairs to the join
  output logic               el_valid,
  output logic [1:0][63:0]   el_chunk,
  output logic [1:0][2:0]    el_position,
  output logic [1:0]         el_enable,
  input  logic               el_pop
);

  localparam logic [1:0] KIND_STORE = 2'd0;

  function automatic logic killed(input logic [4:0] tag, input logic now, input logic [15:0] kill);
    killed = now & kill[tag[3:0]];
  endfunction

  // store data port register
  logic         sd_ready_q;
  logic         port_valid;
  logic [255:0] port_data;
  logic [31:0]  port_enable;
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= sd_valid & sd_ready_q;
    end
  end

  vsq_clock_gate u_port_gate (
    .clk     (clk),
    .en      (sd_ready_q),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= sd_data;
    port_enable <= sd_en;
  end

  // stores still owed beats, in dispatch order
  logic [15:0]        desc_valid;
  logic [15:0][4:0]   desc_tag;
  logic [15:0][2:0]   desc_nf;
  logic [15:0][1:0]   desc_eew;
  logic [15:0][9:0]   desc_vl;
  logic [4:0]         desc_rd;
  logic [4:0]         desc_wr;
  logic [3:0]         desc_head;

  assign desc_head = desc_rd[3:0];

  // the port beat belongs to the head store or, when no store owes beats, to the one in the dispatch register
  logic        tag_bypass;
  logic [4:0]  beat_tag;
  logic [2:0]  beat_nf;
  logic [1:0]  beat_eew;
  logic [9:0]  beat_vl;
  logic [2:0]  tagger_field;
  logic [9:0]  tagger_count;
  logic [9:0]  beat_left;
  logic [5:0]  beat_capacity;
  logic [5:0]  beat_elements;
  logic        beat_field_end;
  logic        beat_store_end;

  assign tag_bypass = !desc_valid[desc_head];
  assign beat_tag = tag_bypass ? dq_tag : desc_tag[desc_head];
  assign beat_nf = tag_bypass ? dq_nf : desc_nf[desc_head];
  assign beat_eew = tag_bypass ? dq_eew : desc_eew[desc_head];
  assign beat_vl = tag_bypass ? dq_vl : desc_vl[desc_head];

  // the sums of the tagger count come from registers, so the late descriptor only meets compares
  logic [3:0][10:0] count_reach;
  logic [10:0]      field_reach;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      count_reach[e] = 11'(tagger_count) + 11'(6'd32 >> e);
    end
  end

  assign field_reach = count_reach[beat_eew];
  assign beat_left = beat_vl - tagger_count;
  assign beat_capacity = 6'd32 >> beat_eew;
  assign beat_field_end = 11'(beat_vl) <= field_reach;
  assign beat_elements = beat_field_end ? beat_left[5:0] : beat_capacity;
  assign beat_store_end = beat_field_end & (tagger_field == beat_nf);

  logic port_killed;

  assign port_killed = !tag_bypass & killed(beat_tag, flush_now, flush_kill);

  // descriptor queue with flush
  logic        desc_push;
  logic        desc_pop;
  logic [15:0] desc_kill;
  logic [15:0] desc_boundary;
  logic [4:0]  desc_wr_fixed;

  assign desc_push = dq_valid & (dq_kind == KIND_STORE) & (dq_vl != '0)
                   & !(tag_bypass & port_valid & beat_store_end);
  assign desc_pop = port_valid & !tag_bypass & beat_store_end;

  always_comb begin
    logic [3:0] index;
    for (int s = 0; s < 16; s++) begin
      desc_kill[s] = desc_valid[s] & killed(desc_tag[s], flush_now, flush_kill);
    end
    for (int s = 0; s < 16; s++) begin
      desc_boundary[s] = desc_kill[s] & ((4'(s) == desc_head) | !desc_kill[(s + 15) % 16]);
    end
    index = '0;
    for (int s = 0; s < 16; s++) begin
      index = index | (desc_boundary[s] ? 4'(s) : 4'd0);
    end
    if (|desc_kill) begin
      desc_wr_fixed = {(index >= desc_head) ? desc_rd[4] : !desc_rd[4], index};
    end else begin
      desc_wr_fixed = desc_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= '0;
      desc_rd <= '0;
      desc_wr <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (desc_kill[s] | (desc_pop & (4'(s) == desc_head))) begin
          desc_valid[s] <= 1'b0;
        end
      end
      if (desc_push) begin
        desc_valid[desc_wr_fixed[3:0]] <= 1'b1;
      end
      desc_wr <= desc_wr_fixed + 5'(desc_push);
      desc_rd <= desc_rd + 5'(desc_pop & !desc_kill[desc_head]);
    end
  end

  // Descriptor payload, gated per slot. A flush may move the write slot off desc_wr, so
  // every slot's gate opens for a store in the dispatch register in a flush cycle.
  for (genvar s = 0; s < 16; s++) begin : g_desc
    logic slot_clk;

    vsq_clock_gate u_gate (
      .clk     (clk),
      .en      (dq_valid & (dq_kind == KIND_STORE) & (flush_now | (desc_wr[3:0] == 4'(s)))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (desc_push & (desc_wr_fixed[3:0] == 4'(s))) begin
        desc_tag[s] <= dq_tag;
        desc_nf[s] <= dq_nf;
        desc_eew[s] <= dq_eew;
        desc_vl[s] <= dq_vl;
      end
    end
  end

  // tagger counters follow the head store
  always_ff @(posedge clk) begin
    if (rst | (desc_valid[desc_head] & desc_kill[desc_head])) begin
      tagger_field <= '0;
      tagger_count <= '0;
    end else if (port_valid) begin
      if (beat_store_end) begin
        tagger_field <= '0;
        tagger_count <= '0;
      end else if (beat_field_end) begin
        tagger_field <= tagger_field + 3'd1;
        tagger_count <= '0;
      end else begin
        tagger_count <= tagger_count + 10'(beat_capacity);
      end
    end
  end

  // two-beat buffer
  logic [1:0]         buf_valid;
  logic [1:0][255:0]  buf_data;
  logic [1:0][31:0]   buf_enable;
  logic [1:0][4:0]    buf_tag;
  logic [1:0][1:0]    buf_eew;
  logic [1:0][5:0]    buf_elements;
  logic [1:0]         buf_rd;
  logic [1:0]         buf_wr;
  logic [1:0]         buf_write;
  logic [1:0]         buf_kill;
  logic [1:0]         buf_wr_fixed;
  logic               buf_push;
  logic               buf_pop;
  logic               buf_empty;

  assign buf_empty = buf_wr == buf_rd;

  // the head beat is the oldest buffered one, else the port beat
  logic         head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_enable;
  logic [1:0]   head_eew;
  logic         head_killed;

  assign head_valid = buf_empty ? port_valid : 1'b1;
  assign head_data = buf_empty ? port_data : buf_data[buf_rd[0]];
  assign head_enable = buf_empty ? port_enable : buf_enable[buf_rd[0]];
  assign head_eew = buf_empty ? beat_eew : buf_eew[buf_rd[0]];
  assign head_killed = buf_empty ? port_killed : buf_kill[buf_rd[0]];

  // selector
  logic [4:0]  slot_q;
  logic        select_last;
  logic        select_fire;
  logic        el_room;

  // last pair of the head beat, taken apart for the port beat and the buffered one
  logic [10:0] slot_reach;
  logic        port_last;
  logic        buffer_last;

  assign slot_reach = 11'(tagger_count) + 11'(slot_q) + 11'd2;
  assign port_last = beat_field_end ? (11'(beat_vl) <= slot_reach) : (7'(beat_capacity) <= 7'(slot_q) + 7'd2);
  assign buffer_last = buf_elements[buf_rd[0]] <= 6'(slot_q) + 6'd2;
  assign select_last = buf_empty ? port_last : buffer_last;
  assign select_fire = head_valid & el_room & !flush_now;

  logic [1:0][4:0]  element;
  logic [1:0][1:0]  select_chunk;
  logic [1:0][2:0]  select_position;
  logic [1:0][63:0] select_data;
  logic [1:0]       select_enable;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [7:0] byte_offset;
      element[e] = slot_q + 5'(e);
      byte_offset = 8'(element[e]) << head_eew;
      select_chunk[e] = byte_offset[4:3];
      select_position[e] = byte_offset[2:0];
      select_data[e] = head_data[64 * select_chunk[e] +: 64];
      select_enable[e] = head_enable[element[e]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= '0;
    end else if (head_valid & head_killed) begin
      slot_q <= '0;
    end else if (select_fire) begin
      slot_q <= select_last ? 5'd0 : slot_q + 5'd2;
    end
  end

  assign buf_pop = select_fire & select_last & !buf_empty;
  assign buf_push = port_valid & !port_killed & !(select_fire & select_last & buf_empty);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      buf_kill[s] = buf_valid[s] & killed(buf_tag[s], flush_now, flush_kill);
      buf_write[s] = buf_push & (buf_wr_fixed[0] == 1'(s));
    end
  end

  // flushed beats are the youngest, so the write pointer moves back past them

  always_comb begin
    buf_wr_fixed = buf_wr;
    if (buf_kill[buf_rd[0]]) begin
      buf_wr_fixed = buf_rd;
    end else if (buf_kill[!buf_rd[0]]) begin
      buf_wr_fixed = buf_rd + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_valid <= '0;
      buf_rd <= '0;
      buf_wr <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (buf_kill[s] | (buf_pop & (buf_rd[0] == 1'(s)))) begin
          buf_valid[s] <= 1'b0;
        end
        if (buf_write[s]) begin
          buf_valid[s] <= 1'b1;
        end
      end
      buf_rd <= buf_rd + 2'(buf_pop);
      buf_wr <= buf_wr_fixed + 2'(buf_push);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_beat
    logic         beat_clk;
    logic [255:0] data;
    logic [31:0]  enable;
    logic [4:0]   tag;
    logic [1:0]   eew;
    logic [5:0]   elements;

    vsq_clock_gate u_gate (
      .clk     (clk),
      .en      (buf_write[s]),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= port_data;
      enable <= port_enable;
      tag <= beat_tag;
      eew <= beat_eew;
      elements <= beat_elements;
    end

    assign buf_data[s] = data;
    assign buf_enable[s] = enable;
    assign buf_tag[s] = tag;
    assign buf_eew[s] = eew;
    assign buf_elements[s] = elements;
  end

  // ready assumes a transfer at this edge, and is formed for both values of the late select_last
  logic [1:0] buf_count;
  logic       keep_push;
  logic       last_push;
  logic       last_pop;
  logic       ready_keep;
  logic       ready_last;

  assign buf_count = buf_wr - buf_rd;
  assign keep_push = port_valid & !port_killed;
  assign last_push = keep_push & !(select_fire & buf_empty);
  assign last_pop = select_fire & !buf_empty;
  assign ready_keep = (3'(buf_count) + 3'(keep_push) + 3'(sd_ready_q)) <= 3'd1;
  assign ready_last = (3'(buf_count) + 3'(last_push) + 3'(sd_ready_q) - 3'(last_pop)) <= 3'd1;

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      sd_ready_q <= 1'b0;
    end else begin
      sd_ready_q <= select_last ? ready_last : ready_keep;
    end
  end

  assign sd_ready = sd_ready_q;

  // element pairs, two deep
  logic [1:0]             pair_valid;
  logic [1:0][4:0]        pair_tag;
  logic [1:0][1:0][63:0]  pair_chunk;
  logic [1:0][1:0][2:0]   pair_position;
  logic [1:0][1:0]        pair_enable;
  logic [1:0]             pair_kill;
  logic [4:0]             select_tag;

  assign el_room = !pair_valid[1];
  assign select_tag = buf_empty ? beat_tag : buf_tag[buf_rd[0]];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pair_kill[s] = pair_valid[s] & killed(pair_tag[s], flush_now, flush_kill);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pair_kill[0]) begin
      pair_valid <= '0;
    end else if (pair_kill[1]) begin
      pair_valid[1] <= 1'b0;
      if (el_pop) begin
        pair_valid[0] <= 1'b0;
      end
    end else begin
      if (el_pop) begin
        pair_valid[0] <= pair_valid[1] | select_fire;
        pair_valid[1] <= pair_valid[1] & select_fire;
      end else if (select_fire) begin
        pair_valid[0] <= 1'b1;
        pair_valid[1] <= pair_valid[0];
      end
    end
  end

  // slot 0 loads from slot 1 or the selector, slot 1 only from the selector
  logic load0;
  logic load1;
  logic load0_from_select;

  assign load0_from_select = el_pop ? !pair_valid[1] : !pair_valid[0];
  assign load0 = el_pop | (select_fire & !pair_valid[0]);
  assign load1 = select_fire & ((pair_valid[0] & !el_pop) | (pair_valid[1] & el_pop));

  always_ff @(posedge clk) begin
    if (load0) begin
      if (load0_from_select) begin
        pair_tag[0] <= select_tag;
        pair_chunk[0] <= select_data;
        pair_position[0] <= select_position;
        pair_enable[0] <= select_enable;
      end else begin
        pair_tag[0] <= pair_tag[1];
        pair_chunk[0] <= pair_chunk[1];
        pair_position[0] <= pair_position[1];
        pair_enable[0] <= pair_enable[1];
      end
    end
  end

  // slot 1 fills only while the sequencer holds back
  logic pair1_clk;

  vsq_clock_gate u_pair1_gate (
    .clk     (clk),
    .en      (load1),
    .test_en (scan_en),
    .gclk    (pair1_clk)
  );

  always_ff @(posedge pair1_clk) begin
    pair_tag[1] <= select_tag;
    pair_chunk[1] <= select_data;
    pair_position[1] <= select_position;
    pair_enable[1] <= select_enable;
  end

  assign el_valid = pair_valid[0];
  assign el_chunk = pair_chunk[0];
  assign el_position = pair_position[0];
  assign el_enable = pair_enable[0];

endmodule
