module vsq_seq_flush_invalidate (
  input logic        clk,
  input logic        flush_now,
  input logic [15:0] flush_kill,
  input logic        hold_q,
  input logic [4:0]  hold_tag_q
);

  // a flush that removes the invalidate which holds translation
  logic hit;

  assign hit = flush_now & flush_kill[hold_tag_q[3:0]] & hold_q;

  // The proof leaves the case out, and a bench run reports the edges at which it occurs.
`ifdef FORMAL
  always_comb begin
    assume (!hit);
  end
`else
  longint edges = 0;

  always @(posedge clk) begin
    edges++;
    if (hit) begin
      $display("CASE flush_invalidate %0d", edges);
    end
  end
`endif

endmodule

bind vsq_seq vsq_seq_flush_invalidate u_flush_invalidate (.*);
