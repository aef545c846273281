// Small chip top for the test of the early view's reading: the block's output captured by a register
module early_read_top (clk, out);
  input clk;
  output out;
  wire q;
  block u_block (.clk(clk), .q(q));
  sky130_fd_sc_hd__dfxtp_1 u_capture (.CLK(clk), .D(q), .Q(out));
endmodule
