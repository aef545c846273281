// Clock root select between the functional clock and scan_clk
// Two NAND levels in place of a mux cell, since the select is static and a
// NAND2 is the fastest clock path the library offers.
module clock_scan_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_n;
  logic scan_n;

  sky130_fd_sc_hd__nand2b_4 u_functional (
    .A_N (scan_mode),
    .B   (clk_functional),
    .Y   (functional_n)
  );

  sky130_fd_sc_hd__nand2_4 u_scan (
    .A (clk_scan),
    .B (scan_mode),
    .Y (scan_n)
  );

  sky130_fd_sc_hd__nand2_8 u_cell (
    .A (functional_n),
    .B (scan_n),
    .Y (clk_out)
  );

endmodule
