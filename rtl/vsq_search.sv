module vsq_search #(
  parameter int SQ_ENTRIES = 48,
  parameter int COAL_PIPE = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           rst_ready,
  input  logic                           scan_en,

  // query
  input  logic                           q_valid,
  output logic                           q_ready,
  input  logic [43:0]                    q_addr,
  input  logic [2:0]                     q_size,
  input  logic [4:0]                     q_tag,

  // answer
  output logic                           rsp_valid,
  output logic                           rsp_replay,
  output logic                           blk_valid,
  output logic [1:0]                     blk_src,
  output logic [5:0]                     blk_id,

  // store queue
  input  logic [SQ_ENTRIES-1:0]          entry_valid,
  input  logic [SQ_ENTRIES-1:0][40:0]    entry_word,
  input  logic [SQ_ENTRIES-1:0][7:0]     entry_mask,
  input  logic [SQ_ENTRIES-1:0][4:0]     entry_tag,

  // coalescer and l1 items
  input  logic [31:0]                    line_valid,
  input  logic [31:0][37:0]              line_addr,
  input  logic [COAL_PIPE-1:0]           pipe_valid,
  input  logic [COAL_PIPE-1:0][37:0]     pipe_line,
  input  logic [2:0]                     l1_item_valid,
  input  logic [2:0][37:0]               l1_item_line,

  // stores not fully entered
  input  logic [15:0]                    busy,
  input  logic [4:0]                     oldest_tag,

  output logic [31:0]                    line_hit
);

  localparam int W = SQ_ENTRIES;
  localparam int P = COAL_PIPE;

  if (COAL_PIPE < 1 || COAL_PIPE > 32) begin : g_pipe_check
    $error("vsq_search: COAL_PIPE must be within 1..32");
  end

  // lowest set bit of up to 64 by a tree of pairs
  function automatic logic [6:0] first_set(input logic [63:0] bits);
    logic [63:0]      found;
    logic [63:0][5:0] index;
    for (int i = 0; i < 64; i++) begin
      found[i] = bits[i];
      index[i] = 6'(i);
    end
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i = i + 2 * span) begin
        index[i] = found[i] ? index[i] : index[i + span];
        found[i] = found[i] | found[i + span];
      end
    end
    first_set = {found[0], index[0]};
  endfunction

  // query register
  // the size and tag decodes sit ahead of the register to keep them off the search cycle
  logic         accept;
  logic         query_valid_q;
  logic [4:0]   query_tag_q;
  logic [15:0]  query_below_q;
  logic [2:0]   care;
  logic [7:0]   bytes;
  logic [15:0]  below;

  assign accept = q_valid & q_ready;

  always_comb begin
    case (q_size)
      3'd0: bytes = 8'b0000_0001 << q_addr[2:0];
      3'd1: bytes = 8'b0000_0011 << {q_addr[2:1], 1'b0};
      3'd2: bytes = 8'b0000_1111 << {q_addr[2], 2'b00};
      default: bytes = 8'hff;
    endcase
    case (q_size)
      3'd4: care = 3'b110;
      3'd5: care = 3'b100;
      3'd6: care = 3'b000;
      3'd7: care = 3'b000;
      default: care = 3'b111;
    endcase
    for (int i = 0; i < 16; i++) begin
      below[i] = 4'(i) < q_tag[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      q_ready <= 1'b0;
    end else begin
      q_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_valid_q <= 1'b0;
    end else begin
      query_valid_q <= accept;
    end
  end

  // two copies for the queue entries and two for the lines keep each fan-out near 24
  logic [1:0][40:0]  query_word_q;
  logic [1:0][2:0]   query_care_q;
  logic [1:0][7:0]   query_bytes_q;
  logic [1:0][37:0]  query_line_q;
  logic              query_clk;

  vsq_clock_gate u_query_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (query_clk)
  );

  always_ff @(posedge query_clk) begin
    for (int c = 0; c < 2; c++) begin
      query_word_q[c] <= q_addr[43:3];
      query_care_q[c] <= care;
      query_bytes_q[c] <= bytes;
      query_line_q[c] <= q_addr[43:6];
    end
    query_tag_q <= q_tag;
    query_below_q <= below;
  end

  // age by tag index, once for all entries and busy stores
  // index i is older when it lies in the circular window from oldest_tag up to the query tag
  logic [15:0]  from_oldest;
  logic         window_wraps;
  logic         window_full;
  logic [15:0]  older;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      from_oldest[i] = 4'(i) >= oldest_tag[3:0];
    end
  end

  assign window_wraps = query_tag_q[3:0] < oldest_tag[3:0];
  assign window_full = query_tag_q[4] ^ oldest_tag[4] ^ window_wraps;
  assign older = window_full ? 16'hffff : (window_wraps ? (from_oldest | query_below_q) : (from_oldest & query_below_q));

  // queue entries, byte exact, before the age check
  logic [W-1:0]        entry_match;
  logic [W-1:0][15:0]  entry_tag_at;

  always_comb begin
    for (int e = 0; e < W; e++) begin
      entry_match[e] = entry_valid[e]
                     & (entry_word[e][40:3] == query_word_q[e / (W / 2)][40:3])
                     & (((entry_word[e][2:0] ^ query_word_q[e / (W / 2)][2:0]) & query_care_q[e / (W / 2)]) == 3'b000)
                     & (|(entry_mask[e] & query_bytes_q[e / (W / 2)]));
      for (int i = 0; i < 16; i++) begin
        entry_tag_at[e][i] = entry_tag[e][3:0] == 4'(i);
      end
    end
  end

  // matches gathered by tag index, so the late age vector is applied last
  logic [15:0] tag_match;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      tag_match[i] = busy[i];
      for (int e = 0; e < W; e++) begin
        tag_match[i] = tag_match[i] | (entry_match[e] & entry_tag_at[e][i]);
      end
    end
  end

  // per entry age for the blocking report, off the answer path
  logic [W-1:0] entry_hit;

  always_comb begin
    for (int e = 0; e < W; e++) begin
      entry_hit[e] = entry_match[e] & (|(entry_tag_at[e] & older));
    end
  end

  // coalescer and l1 items, line granular and always older
  logic [31:0]  line_match;
  logic [P-1:0] pipe_hit;
  logic [2:0]   l1_hit;
  logic [15:0]  busy_hit;

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      line_match[l] = line_valid[l] & (line_addr[l] == query_line_q[l / 16]);
    end
    for (int j = 0; j < P; j++) begin
      pipe_hit[j] = pipe_valid[j] & (pipe_line[j] == query_line_q[1]);
    end
    for (int k = 0; k < 3; k++) begin
      l1_hit[k] = l1_item_valid[k] & (l1_item_line[k] == query_line_q[0]);
    end
  end

  assign busy_hit = busy & older;

  // answer
  logic replay;

  assign replay = query_valid_q & ((|(tag_match & older)) | (|line_match) | (|pipe_hit) | (|l1_hit));

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_replay <= 1'b0;
      line_hit <= '0;
    end else begin
      rsp_valid <= query_valid_q;
      rsp_replay <= replay;
      line_hit <= line_match & {32{query_valid_q}};
    end
  end

  // match vectors, read only after a replay
  logic [W-1:0]  entry_hit_q;
  logic [P-1:0]  pipe_hit_q;
  logic [2:0]    l1_hit_q;
  logic [15:0]   busy_hit_q;

  always_ff @(posedge clk) begin
    entry_hit_q <= entry_hit;
    pipe_hit_q <= pipe_hit;
    l1_hit_q <= l1_hit;
    busy_hit_q <= busy_hit;
  end

  // blocking item
  logic [6:0] entry_first;
  logic [6:0] busy_first;
  logic [6:0] coal_first;
  logic [63:0] coal_hits;

  always_comb begin
    coal_hits = '0;
    coal_hits[31:0] = line_hit;
    coal_hits[32 +: P] = pipe_hit_q;
  end

  assign entry_first = first_set(64'(entry_hit_q));
  assign busy_first = first_set(64'(busy_hit_q));
  assign coal_first = first_set(coal_hits);

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= rsp_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_first[6]) begin
      blk_src <= 2'd0;
      blk_id <= entry_first[5:0];
    end else if (busy_first[6]) begin
      blk_src <= 2'd1;
      blk_id <= busy_first[5:0];
    end else if (coal_first[6]) begin
      blk_src <= 2'd2;
      blk_id <= coal_first[5:0];
    end else begin
      blk_src <= 2'd3;
      blk_id <= l1_hit_q[0] ? 6'd0 : (l1_hit_q[1] ? 6'd1 : 6'd2);
    end
  end

endmodule
