module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:511];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  row0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  row1;

  // port 0 inputs
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    row0 <= addr0;
    data0 <= din0;
  end

  // port 1 inputs
  always @(posedge clk1) begin
    select1 <= !csb1;
    row1 <= addr1;
  end

  // port 0 access in the low phase
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int b = 0; b < 4; b++)
        if (mask0[b])
          memory[row0][8*b +: 8] <= data0[8*b +: 8];
      if (select1 && !clk1 && row1 == row0)
        dout1 <= 'x;
    end
    if (select0 && !write0)
      dout0 <= memory[row0];
  end

  // port 1 read; a row that port 0 writes in the same low phase reads unknown
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && !clk0 && row0 == row1)
        dout1 <= 'x;
      else
        dout1 <= memory[row1];
    end
  end

endmodule
