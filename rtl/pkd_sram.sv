module pkd_sram (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [8:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [8:0]  read_row,
  output logic [31:0] read_data
);

  // port 0 only writes, so its read data is left open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk_write),
    .csb0   (~write_enable),
    .web0   (~write_enable),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk_read),
    .csb1   (~read_enable),
    .addr1  (read_row),
    .dout1  (read_data)
  );

endmodule
