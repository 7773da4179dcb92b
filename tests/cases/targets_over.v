module vsq (dp_valid);
 input dp_valid;

 fakeregfile_64x64 u_bank ();
 INVx1_ASAP7_75t_L u_cell (.A(dp_valid), .Y());
endmodule
