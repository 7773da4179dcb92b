module vsq_l1out (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // line from the coalescer
  input  logic               wo_valid,
  input  logic [37:0]        wo_line,
  input  logic [511:0]       wo_data,
  input  logic [63:0]        wo_mask,
  output logic               wo_take,

  // line write to the L1
  output logic               l1_valid,
  input  logic               l1_ready,
  output logic [37:0]        l1_addr,
  output logic [511:0]       l1_data,
  output logic [63:0]        l1_mask,

  // search view: output register, then the last two accepted lines
  output logic [2:0]         item_valid,
  output logic [2:0][37:0]   item_line,
  output logic               empty
);

  logic               out_valid_q;
  logic [37:0]        out_line_q;
  logic [511:0]       out_data_q;
  logic [63:0]        out_mask_q;
  logic [1:0]         history_valid_q;
  logic [1:0][37:0]   history_line_q;
  logic               out_clk;

  assign wo_take = wo_valid & (!out_valid_q | l1_ready);

  vsq_clock_gate u_out_gate (
    .clk     (clk),
    .en      (wo_take),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_line_q <= wo_line;
    out_data_q <= wo_data;
    out_mask_q <= wo_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= wo_take | (out_valid_q & !l1_ready);
    end
  end

  // the L1 shows an accepted line to its reads from the second cycle after acceptance
  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid_q <= '0;
    end else begin
      history_valid_q[0] <= out_valid_q & l1_ready;
      history_valid_q[1] <= history_valid_q[0];
    end
    history_line_q[0] <= out_line_q;
    history_line_q[1] <= history_line_q[0];
  end

  always_comb begin
    l1_valid = out_valid_q;
    l1_addr = out_line_q;
    l1_data = out_data_q;
    l1_mask = out_mask_q;
    item_valid = {history_valid_q, out_valid_q};
    item_line = {history_line_q, out_line_q};
    empty = !out_valid_q;
  end

endmodule
