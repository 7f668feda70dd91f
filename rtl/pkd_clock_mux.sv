module pkd_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  // kit cell, so that synthesis keeps one known cell at the tree root
  sky130_fd_sc_hd__mux2_4 u_mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (select_scan),
    .X  (clk_out)
  );

endmodule
