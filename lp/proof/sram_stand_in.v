// Stand-in for the macro in the clock proofs: it holds no data and shows the clock and select pins
// that it receives on dout1, bits 0 to 3 (clk0, csb0, clk1, csb1).
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 32'b0;
  assign dout1 = {28'b0, csb1, clk1, csb0, clk0};

endmodule
