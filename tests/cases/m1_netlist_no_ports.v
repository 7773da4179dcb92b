module vsq (
  input clk,
  input rst_n
);
endmodule
