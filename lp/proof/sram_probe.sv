// pkd_sram as it is, with its closing flag brought out for the proof's invariant
module sram_probe (
  input  logic        clk_write,
  input  logic        write_reset_n,
  input  logic        write_enable,
  input  logic [8:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [8:0]  read_row,
  output logic [31:0] read_data,
  output logic        write_closing
);

  pkd_sram u_sram (.*);

  assign write_closing = u_sram.write_closing;

endmodule
