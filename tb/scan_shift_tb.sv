`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // every chain is filled and then emptied once more with fresh data
  localparam int SHIFTS = 2 * LONGEST + 16;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [SHIFTS];
  int                checked = 0;
  int                errors = 0;

  vsq dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // Data changes and outputs are sampled at the falling edge, half a period from the
  // shifting edge. A bit sent at step s leaves chain c at step s + LENGTH[c].
  initial begin
    for (int step = 0; step < SHIFTS; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= LENGTH[chain]) begin
          if (scan_out[chain] !== (sent[step - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            if (errors < 20) begin
              $display("scan: chain %0d mismatch at shift %0d: scan_out %b, expected %b", chain, step,
                       scan_out[chain], sent[step - LENGTH[chain]][chain] ^ INVERT[chain]);
            end
            errors++;
          end
          checked++;
        end
      end
      sent[step] = $urandom;
      scan_in = sent[step];
    end
    if (errors != 0) begin
      $error("scan: FAIL, %0d of %0d shifted bits wrong", errors, checked);
    end else begin
      $display("scan: PASS, %0d chains, %0d bits shifted out as sent", CHAINS, checked);
    end
    $finish;
  end

endmodule
