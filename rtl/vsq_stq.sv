module vsq_stq #(
  parameter int SQ_ENTRIES = 48
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // allocate
  input  logic [1:0]                     alloc_valid,
  input  logic [1:0][40:0]               alloc_word,
  input  logic [1:0][7:0]                alloc_mask,
  input  logic [1:0][63:0]               alloc_data,
  input  logic [1:0][4:0]                alloc_tag,
  output logic                           alloc_ready,

  // tags
  input  logic [15:0]                    tag_drainable,
  input  logic [4:0]                     oldest_tag,
  input  logic                           flush_valid,
  input  logic [4:0]                     flush_tag,
  output logic                           head_valid,
  output logic [4:0]                     head_tag,

  // drain
  output logic [1:0]                     drain_valid,
  output logic [1:0][40:0]               drain_word,
  output logic [1:0][7:0]                drain_mask,
  output logic [1:0][63:0]               drain_data,
  input  logic [1:0]                     drain_take,

  // search view
  output logic [SQ_ENTRIES-1:0]          entry_valid,
  output logic [SQ_ENTRIES-1:0][40:0]    entry_word,
  output logic [SQ_ENTRIES-1:0][7:0]     entry_mask,
  output logic [SQ_ENTRIES-1:0][4:0]     entry_tag
);

  localparam int W = SQ_ENTRIES;
  localparam int IW = $clog2(SQ_ENTRIES);
  localparam int ROWS = SQ_ENTRIES / 2;
  localparam int RW = $clog2(SQ_ENTRIES / 2);

  // two consecutive entries must never share a bank, also across the wrap
  if ((SQ_ENTRIES % 2) != 0 || SQ_ENTRIES < 32 || SQ_ENTRIES > 64) begin : g_size_check
    $error("vsq_stq: SQ_ENTRIES must be even and within 32..64");
  end

  // pointer {wrap, index} moved on by 0..2 entries
  function automatic logic [IW:0] advance(input logic [IW:0] pointer, input logic [1:0] count);
    logic [IW:0] sum;
    sum = {1'b0, pointer[IW-1:0]} + (IW+1)'(count);
    if (sum >= (IW+1)'(W)) begin
      advance = {!pointer[IW], IW'(sum - (IW+1)'(W))};
    end else begin
      advance = {pointer[IW], sum[IW-1:0]};
    end
  endfunction

  function automatic logic [RW-1:0] next_row(input logic [RW-1:0] row);
    if (row == RW'(ROWS - 1)) begin
      next_row = '0;
    end else begin
      next_row = row + 1'b1;
    end
  endfunction

  // entries occupied between head and tail
  function automatic logic [IW:0] occupancy(input logic [IW:0] tail, input logic [IW:0] head);
    if (tail[IW] == head[IW]) begin
      occupancy = {1'b0, tail[IW-1:0]} - {1'b0, head[IW-1:0]};
    end else begin
      occupancy = (IW+1)'(W) - {1'b0, head[IW-1:0]} + {1'b0, tail[IW-1:0]};
    end
  endfunction

  logic [W-1:0]         valid_q;
  logic [W-1:0]         filled_q;
  logic [W-1:0][40:0]   word_q;
  logic [W-1:0][7:0]    mask_q;
  logic [W-1:0][4:0]    tag_q;
  logic [W-1:0]         drainable_q;

  logic [IW:0]          tail_q;
  logic [IW:0]          head_q;
  logic                 ready_q;
  logic                 fix_q;
  logic [IW-1:0]        fix_index_q;
  logic [1:0]           loaded_q;
  logic [1:0][40:0]     out_word_q;
  logic [1:0][7:0]      out_mask_q;

  // pointers as one-hot vectors
  logic [W-1:0]         tail_at;
  logic [W-1:0]         tail_next_at;
  logic [W-1:0]         head_at;

  always_comb begin
    for (int e = 0; e < W; e++) begin
      tail_at[e] = tail_q[IW-1:0] == IW'(e);
      head_at[e] = head_q[IW-1:0] == IW'(e);
    end
    for (int e = 0; e < W; e++) begin
      tail_next_at[e] = tail_at[(e + W - 1) % W];
    end
  end

  // allocation
  logic [1:0] accept;

  assign accept[0] = alloc_valid[0] & ready_q;
  assign accept[1] = alloc_valid[1] & alloc_valid[0] & ready_q;
  assign alloc_ready = ready_q;

  logic [W-1:0] write_entry;

  always_comb begin
    for (int e = 0; e < W; e++) begin
      write_entry[e] = (accept[0] & tail_at[e]) | (accept[1] & tail_next_at[e]);
    end
  end

  // even entries load from the slot that goes to bank 0, odd ones from the other
  logic [1:0] parity_slot;

  assign parity_slot[0] = tail_q[0];
  assign parity_slot[1] = !tail_q[0];

  // entry payload, one clock gate per entry
  for (genvar e = 0; e < W; e++) begin : g_entry
    logic        entry_clk;
    logic        slot;
    logic [40:0] word;
    logic [7:0]  mask;
    logic [4:0]  tag;
    logic        filled;

    assign slot = parity_slot[e % 2];

    vsq_clock_gate u_gate (
      .clk     (clk),
      .en      (write_entry[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= alloc_word[slot];
      mask <= alloc_mask[slot];
      tag <= alloc_tag[slot];
      filled <= |alloc_mask[slot];
    end

    assign word_q[e] = word;
    assign mask_q[e] = mask;
    assign tag_q[e] = tag;
    assign filled_q[e] = filled;
  end

  // data banks
  logic [1:0]         bank_wen;
  logic [1:0][5:0]    bank_waddr;
  logic [1:0][63:0]   bank_wdata;
  logic [1:0]         bank_ren;
  logic [1:0][5:0]    bank_raddr;
  logic [1:0][63:0]   bank_rdata;
  logic [RW-1:0]      tail_row;
  logic               tail_odd;

  assign tail_row = RW'(tail_q[IW-1:1]);
  assign tail_odd = tail_q[0];

  // entry tail goes to bank tail[0], entry tail+1 to the other bank
  assign bank_wen[0] = tail_odd ? accept[1] : accept[0];
  assign bank_wen[1] = tail_odd ? accept[0] : accept[1];
  assign bank_waddr[0] = 6'(tail_odd ? next_row(tail_row) : tail_row);
  assign bank_waddr[1] = 6'(tail_row);
  assign bank_wdata[0] = tail_odd ? alloc_data[1] : alloc_data[0];
  assign bank_wdata[1] = tail_odd ? alloc_data[0] : alloc_data[1];

  vsq_ram_2p u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (bank_ren[0]),
    .raddr   (bank_raddr[0]),
    .rdata   (bank_rdata[0]),
    .wen     (bank_wen[0]),
    .waddr   (bank_waddr[0]),
    .wdata   (bank_wdata[0]),
    .wmask   ({64{1'b1}})
  );

  vsq_ram_2p u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (bank_ren[1]),
    .raddr   (bank_raddr[1]),
    .rdata   (bank_rdata[1]),
    .wen     (bank_wen[1]),
    .waddr   (bank_waddr[1]),
    .wdata   (bank_wdata[1]),
    .wmask   ({64{1'b1}})
  );

  // flush
  // Live tags lie within 16 of oldest_tag, so the low four bits place each one. A tag
  // survives when it lies in the circular window from oldest_tag up to flush_tag.
  logic [15:0]  from_oldest;
  logic [15:0]  below_flush;
  logic         window_wraps;
  logic         window_full;
  logic [15:0]  flushed_by_tag;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      from_oldest[i] = 4'(i) >= oldest_tag[3:0];
      below_flush[i] = 4'(i) < flush_tag[3:0];
    end
  end

  assign window_wraps = flush_tag[3:0] < oldest_tag[3:0];
  assign window_full = flush_tag[4] ^ oldest_tag[4] ^ window_wraps;
  assign flushed_by_tag = window_full ? 16'h0000 : (window_wraps ? ~(from_oldest | below_flush) : ~(from_oldest & below_flush));

  logic [W-1:0] kill;
  logic [W-1:0] boundary;
  logic [1:0]   alloc_kill;
  logic [W-1:0] kill_with_alloc;

  assign alloc_kill[0] = flush_valid & accept[0] & flushed_by_tag[alloc_tag[0][3:0]];
  assign alloc_kill[1] = flush_valid & accept[1] & flushed_by_tag[alloc_tag[1][3:0]];

  always_comb begin
    for (int e = 0; e < W; e++) begin
      kill[e] = flush_valid & valid_q[e] & flushed_by_tag[tag_q[e][3:0]];
    end
    for (int e = 0; e < W; e++) begin
      boundary[e] = kill[e] & (!kill[(e + W - 1) % W] | head_at[e]);
    end
    kill_with_alloc = kill | ({W{alloc_kill[0]}} & tail_at) | ({W{alloc_kill[1]}} & tail_next_at);
  end

  // Killed entries are the youngest. The tail moves back to the oldest of them one edge
  // later, and alloc_ready is held low for that cycle.
  logic [IW-1:0] boundary_index;
  logic [IW:0]   tail_plus_one;
  logic [IW-1:0] fix_index;

  always_comb begin
    boundary_index = '0;
    for (int e = 0; e < W; e++) begin
      boundary_index = boundary_index | (boundary[e] ? IW'(e) : '0);
    end
  end

  assign tail_plus_one = advance(tail_q, 2'd1);
  assign fix_index = (|kill) ? boundary_index : (alloc_kill[0] ? tail_q[IW-1:0] : tail_plus_one[IW-1:0]);

  logic [IW:0] fix_pointer;

  assign fix_pointer = {(fix_index_q >= head_q[IW-1:0]) ? head_q[IW] : !head_q[IW], fix_index_q};

  // drain
  logic [1:0] take;
  logic [1:0] take_count;
  logic       head_odd;
  logic [W-1:0] taken;

  assign head_odd = head_q[0];
  assign take[0] = drain_take[0] & drain_valid[0];
  assign take[1] = drain_take[1] & drain_valid[1] & take[0];
  assign take_count = {1'b0, take[0]} + {1'b0, take[1]};

  always_comb begin
    for (int e = 0; e < W; e++) begin
      taken[e] = (take[0] & head_at[e]) | (take[1] & head_at[(e + W - 1) % W]);
    end
  end

  // drainable state of head .. head+3
  logic [3:0] ahead_drainable;

  always_comb begin
    ahead_drainable = '0;
    for (int e = 0; e < W; e++) begin
      for (int k = 0; k < 4; k++) begin
        ahead_drainable[k] = ahead_drainable[k] | (drainable_q[(e + k) % W] & head_at[e]);
      end
    end
  end

  // each bank output holds the oldest untaken entry of that bank once it is loaded
  logic [RW-1:0]      head_row;
  logic [1:0][RW-1:0] current_row;
  logic [1:0]         current_drainable;
  logic [1:0]         following_drainable;
  logic [1:0]         bank_taken;
  logic [1:0][RW-1:0] read_row;

  assign head_row = RW'(head_q[IW-1:1]);
  assign current_row[0] = head_odd ? next_row(head_row) : head_row;
  assign current_row[1] = head_row;
  assign current_drainable[0] = head_odd ? ahead_drainable[1] : ahead_drainable[0];
  assign current_drainable[1] = head_odd ? ahead_drainable[0] : ahead_drainable[1];
  assign following_drainable[0] = head_odd ? ahead_drainable[3] : ahead_drainable[2];
  assign following_drainable[1] = head_odd ? ahead_drainable[2] : ahead_drainable[3];
  assign bank_taken[0] = head_odd ? take[1] : take[0];
  assign bank_taken[1] = head_odd ? take[0] : take[1];

  // a taken entry is replaced on the same edge by the next entry of its bank
  for (genvar b = 0; b < 2; b++) begin : g_read
    logic [40:0] word;
    logic [7:0]  mask;

    assign read_row[b] = loaded_q[b] ? next_row(current_row[b]) : current_row[b];
    assign bank_raddr[b] = 6'(read_row[b]);
    assign bank_ren[b] = (!loaded_q[b] & current_drainable[b])
                       | (loaded_q[b] & bank_taken[b] & following_drainable[b]);

    always_comb begin
      word = '0;
      mask = '0;
      for (int r = 0; r < ROWS; r++) begin
        word = word | ((read_row[b] == RW'(r)) ? word_q[2 * r + b] : '0);
        mask = mask | ((read_row[b] == RW'(r)) ? mask_q[2 * r + b] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (bank_ren[b]) begin
        out_word_q[b] <= word;
        out_mask_q[b] <= mask;
      end
    end
  end

  assign drain_valid[0] = head_odd ? loaded_q[1] : loaded_q[0];
  assign drain_valid[1] = loaded_q[0] & loaded_q[1];
  assign drain_word[0] = head_odd ? out_word_q[1] : out_word_q[0];
  assign drain_word[1] = head_odd ? out_word_q[0] : out_word_q[1];
  assign drain_mask[0] = head_odd ? out_mask_q[1] : out_mask_q[0];
  assign drain_mask[1] = head_odd ? out_mask_q[0] : out_mask_q[1];
  assign drain_data[0] = head_odd ? bank_rdata[1] : bank_rdata[0];
  assign drain_data[1] = head_odd ? bank_rdata[0] : bank_rdata[1];

  // ready from the state after this edge
  // drain_take arrives late, so it only selects among three precomputed compares
  logic [IW:0]  tail_effective;
  logic [IW:0]  occupied;
  logic [IW+1:0] after_alloc;
  logic [1:0]   alloc_count;
  logic [2:0]   room_by_take;
  logic         ready_next;

  assign tail_effective = fix_q ? fix_pointer : tail_q;
  assign occupied = occupancy(tail_effective, head_q);
  assign alloc_count = {1'b0, accept[0]} + {1'b0, accept[1]};
  assign after_alloc = {1'b0, occupied} + (IW+2)'(alloc_count);
  assign room_by_take[0] = after_alloc <= (IW+2)'(W - 2);
  assign room_by_take[1] = after_alloc <= (IW+2)'(W - 1);
  assign room_by_take[2] = after_alloc <= (IW+2)'(W);
  assign ready_next = room_by_take[take_count] & !flush_valid;

  // control state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      drainable_q <= '0;
      tail_q <= '0;
      head_q <= '0;
      ready_q <= 1'b0;
      fix_q <= 1'b0;
      loaded_q <= '0;
    end else begin
      valid_q <= (valid_q & ~taken & ~kill) | (write_entry & ~kill_with_alloc);
      // one cycle stale, which is safe because drainable never falls while the entry is held
      for (int e = 0; e < W; e++) begin
        drainable_q[e] <= valid_q[e] & tag_drainable[tag_q[e][3:0]];
      end
      if (fix_q) begin
        tail_q <= fix_pointer;
      end else begin
        tail_q <= advance(tail_q, alloc_count);
      end
      head_q <= advance(head_q, take_count);
      ready_q <= ready_next;
      fix_q <= (|kill) | (|alloc_kill);
      loaded_q <= bank_ren | (loaded_q & ~bank_taken);
    end
  end

  always_ff @(posedge clk) begin
    fix_index_q <= fix_index;
  end

  // head
  always_comb begin
    head_valid = 1'b0;
    head_tag = '0;
    for (int e = 0; e < W; e++) begin
      head_valid = head_valid | (valid_q[e] & head_at[e]);
      head_tag = head_tag | (head_at[e] ? tag_q[e] : '0);
    end
  end

  // search view
  assign entry_valid = valid_q & filled_q;
  assign entry_word = word_q;
  assign entry_mask = mask_q;
  assign entry_tag = tag_q;

endmodule
