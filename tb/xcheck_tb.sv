`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 300;

  // reset acts on the readies at the edge after it is sampled, and on the rest one edge later
  localparam int CHECK_FROM = 3;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  logic          dp_valid = 1'b0;
  logic          dp_ready;
  logic [1:0]    dp_kind = 'x;
  logic [7:0]    dp_rob = 'x;
  logic [4:0]    dp_tag = 'x;
  logic [47:0]   dp_base = 'x;
  logic [47:0]   dp_stride = 'x;
  logic [2:0]    dp_nf = 'x;
  logic [1:0]    dp_eew = 'x;
  logic [9:0]    dp_vl = 'x;
  logic [9:0]    dp_vstart = 'x;
  logic [7:0]    dp_cfg_idle = 'x;
  logic          dp_cfg_merge = 'x;

  logic          sd_valid = 1'b0;
  logic          sd_ready;
  logic [255:0]  sd_data = 'x;
  logic [31:0]   sd_en = 'x;

  logic          rt_valid = 1'b0;
  logic          rt_ready;
  logic          rt_flush = 'x;
  logic [7:0]    rt_rob = 'x;

  logic          cmp_valid;
  logic          cmp_ready = 1'b1;
  logic [7:0]    cmp_rob;
  logic          cmp_fault;
  logic          cmp_misaligned;
  logic [9:0]    cmp_segment;

  logic          tlb_req_valid;
  logic          tlb_req_ready = 1'b1;
  logic [35:0]   tlb_req_vpn;
  logic          tlb_rsp_valid = 1'b0;
  logic          tlb_rsp_ready;
  logic [31:0]   tlb_rsp_ppn = 'x;
  logic          tlb_rsp_fault = 'x;

  logic          lq0_valid = 1'b0;
  logic          lq0_ready;
  logic [43:0]   lq0_addr = 'x;
  logic [2:0]    lq0_size = 'x;
  logic [4:0]    lq0_tag = 'x;
  logic          lq0_rsp_valid;
  logic          lq0_rsp_replay;
  logic          lq0_blk_valid;
  logic [1:0]    lq0_blk_src;
  logic [5:0]    lq0_blk_id;

  logic          lq1_valid = 1'b0;
  logic          lq1_ready;
  logic [43:0]   lq1_addr = 'x;
  logic [2:0]    lq1_size = 'x;
  logic [4:0]    lq1_tag = 'x;
  logic          lq1_rsp_valid;
  logic          lq1_rsp_replay;
  logic          lq1_blk_valid;
  logic [1:0]    lq1_blk_src;
  logic [5:0]    lq1_blk_id;

  logic          l1_valid;
  logic          l1_ready = 1'b1;
  logic [37:0]   l1_addr;
  logic [511:0]  l1_data;
  logic [63:0]   l1_mask;

  vsq dut (.*);

  always #0.5555 clk = ~clk;

  // control outputs
  logic [12:0] control;
  assign control = {dp_ready, sd_ready, rt_ready, cmp_valid, tlb_req_valid, tlb_rsp_ready,
                    lq0_ready, lq0_rsp_valid, lq0_blk_valid, lq1_ready, lq1_rsp_valid, lq1_blk_valid,
                    l1_valid};

  localparam string NAMES [13] = '{"dp_ready", "sd_ready", "rt_ready", "cmp_valid", "tlb_req_valid",
                                   "tlb_rsp_ready", "lq0_ready", "lq0_rsp_valid", "lq0_blk_valid",
                                   "lq1_ready", "lq1_rsp_valid", "lq1_blk_valid", "l1_valid"};

  int edges = 0;
  int checked = 0;
  int unknown = 0;

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    if (edges >= CHECK_FROM) begin
      for (int bit_index = 0; bit_index < 13; bit_index++) begin
        if ($isunknown(control[12 - bit_index])) begin
          if (unknown < 20) begin
            $display("xcheck: %s unknown in cycle %0d", NAMES[bit_index], edges);
          end
          unknown++;
        end
      end
      checked++;
    end
  end

  // partners

  int dispatched = 0;
  int beats = 0;
  int translations = 0;
  int completions = 0;
  int retired = 0;
  int queries = 0;
  int lines = 0;
  logic translation_due = 1'b0;

  always @(posedge clk) begin
    if (dp_valid && dp_ready) dispatched <= dispatched + 1;
    if (sd_valid && sd_ready) beats <= beats + 1;
    if (tlb_rsp_valid && tlb_rsp_ready) translations <= translations + 1;
    if (cmp_valid && cmp_ready) completions <= completions + 1;
    if (rt_valid && rt_ready) retired <= retired + 1;
    if (lq0_valid && lq0_ready) queries <= queries + 1;
    if (l1_valid && l1_ready) lines <= lines + 1;
  end

  // one translation a request, a cycle later
  always @(posedge clk) begin
    if (tlb_req_valid && tlb_req_ready) translation_due <= 1'b1;
    else if (tlb_rsp_valid && tlb_rsp_ready) translation_due <= 1'b0;
  end

  always @(negedge clk) begin
    tlb_rsp_valid <= rst_n && translation_due;
    tlb_rsp_ppn <= translation_due ? 32'h0000_0020 : 'x;
    tlb_rsp_fault <= translation_due ? 1'b0 : 1'bx;
  end

  // a load query on port 0 every cycle, over the store's line and the next one
  always @(negedge clk) begin
    lq0_valid <= rst_n;
    lq0_addr <= rst_n ? {32'h0000_0020, 6'($urandom_range(0, 1)), 6'($urandom_range(0, 7) * 8)} : 'x;
    lq0_size <= rst_n ? 3'd3 : 'x;
    lq0_tag <= rst_n ? 5'($urandom_range(0, 2)) : 'x;
    l1_ready <= rst_n ? 1'($urandom_range(0, 1)) : 1'b1;
  end

  task automatic hold_until(ref logic valid, ref logic ready);
    do @(posedge clk); while (!(valid && ready));
    @(negedge clk);
  endtask

  // one four-element, 64-bit unit-stride store, its data beat, its completion and retire
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    dp_valid = 1'b1;
    dp_kind = 2'd0;
    dp_rob = 8'd0;
    dp_tag = 5'd0;
    dp_base = 48'h0000_0000_0040;
    dp_stride = 48'd8;
    dp_nf = 3'd0;
    dp_eew = 2'd3;
    dp_vl = 10'd4;
    dp_vstart = 10'd0;
    dp_cfg_idle = 'x;
    dp_cfg_merge = 'x;
    hold_until(dp_valid, dp_ready);
    dp_valid = 1'b0;
    {dp_kind, dp_rob, dp_tag, dp_base, dp_stride, dp_nf, dp_eew, dp_vl, dp_vstart} = 'x;

    sd_valid = 1'b1;
    sd_data = {8{$urandom}};
    sd_en = '1;
    hold_until(sd_valid, sd_ready);
    sd_valid = 1'b0;
    sd_data = 'x;
    sd_en = 'x;

    rt_valid = 1'b1;
    rt_flush = 1'b0;
    rt_rob = 8'd0;
    hold_until(rt_valid, rt_ready);
    rt_valid = 1'b0;
    rt_flush = 'x;
    rt_rob = 'x;
  end

  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(negedge clk);
    $display("xcheck: %0d dispatched, %0d beats, %0d translations, %0d completions, %0d retired, %0d queries, %0d lines",
             dispatched, beats, translations, completions, retired, queries, lines);
    if (unknown != 0) begin
      $error("xcheck: FAIL, %0d unknown control outputs in %0d cycles", unknown, checked);
    end else if (checked == 0) begin
      $error("xcheck: FAIL, nothing was checked");
    end else begin
      $display("xcheck: PASS, 13 control outputs known in each of %0d cycles from edge %0d", checked, CHECK_FROM);
    end
    $finish;
  end

endmodule
