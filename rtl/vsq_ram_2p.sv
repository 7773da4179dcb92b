module vsq_ram_2p (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic rclk;
  logic wclk;

  // both macro clocks stop when their port is idle
  vsq_clock_gate u_rclk_gate (
    .clk     (clk),
    .en      (ren),
    .test_en (scan_en),
    .gclk    (rclk)
  );

  vsq_clock_gate u_wclk_gate (
    .clk     (clk),
    .en      (wen),
    .test_en (scan_en),
    .gclk    (wclk)
  );

  fakeregfile_64x64 u_mem (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
