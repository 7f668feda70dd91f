// The kit's cell Liberty (sky130_fd_sc_hd__tt_025C_1v80) gives sky130_fd_sc_hd__sdlclkp_2 the
// clock-gating attribute latch_posedge_precontrol: a latch that is open while CLK is low, with GCLK
// the AND of CLK and the latch. The proofs use this model in place of the cell.
module sky130_fd_sc_hd__sdlclkp_2 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg latched;

  always @*
    if (!CLK)
      latched = GATE || SCE;

  assign GCLK = CLK && latched;

endmodule
