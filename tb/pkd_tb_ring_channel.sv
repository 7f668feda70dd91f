module pkd_tb_ring_channel (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic data_in,
  input  logic strobe_in,
  output logic data_out,
  output logic strobe_out
);
  import pkd_tb_pkg::*;

  logic [1:0] reset_sync;
  logic rst_n;
  logic [279:0] shift;
  logic [279:0] hold;
  logic seen_low;
  logic strobe_last;
  int length;
  int last_length;

  assign rst_n = reset_sync[1];

  always @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n)
      reset_sync <= 2'b00;
    else
      reset_sync <= {reset_sync[0], 1'b1};
  end

  // after a reset the channel shifts and passes its strobe on as usual, but
  // loads no frame until its strobe has been seen low
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      seen_low <= 0;
      strobe_last <= 0;
      length <= 0;
      data_out <= 0;
      strobe_out <= 0;
    end else begin
      if (!strobe_in)
        seen_low <= 1;
      strobe_out <= strobe_in;
      data_out <= strobe_in && shift[279];
      strobe_last <= strobe_in;
      if (strobe_in) begin
        shift <= {shift[278:0], data_in};
        if (length < 100000)
          length <= length + 1;
      end
      if (strobe_last && !strobe_in) begin
        last_length <= length;
        if (seen_low && length >= FRAME_BITS && frame_valid(shift))
          hold <= shift;
        length <= 0;
      end
    end
  end

endmodule
