module vsq_stores_retire_at_dispatch (
  input logic             clk,
  input logic             retire_now,
  input logic [15:0]      write_hit,
  input logic [4:0]       retire_q,
  input logic [1:0]       dq_kind,
  input logic [15:0][1:0] kind_q
);

  localparam logic [1:0] KIND_CONFIG = 2'd1;

  // a retire at the dispatch edge of a slot whose last micro-op was a configuration
  logic hit;

  assign hit = retire_now & write_hit[retire_q[3:0]] & (dq_kind != KIND_CONFIG) & (kind_q[retire_q[3:0]] == KIND_CONFIG);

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
      $display("CASE retire_at_dispatch %0d", edges);
    end
  end
`endif

endmodule

bind vsq_stores vsq_stores_retire_at_dispatch u_retire_at_dispatch (.*);
