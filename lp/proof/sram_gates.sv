// The macro is taken to ignore a rising clock edge at which its chip select is high: such an edge
// neither writes nor reads a row and leaves the stored words as they were. This is assumed here, not
// proven, and it is what lets the gated macro clocks stand for 1.1's free-running ones. It rests on
// two documents of the kit. The "sky130_sram_2kbyte_1rw1r_32x512_8 typical Liberty" times csb0 and
// csb1 to the rising edge of clk0 and clk1 (setup and hold), so the select counts at those edges
// alone. The "sky130_sram_2kbyte_1rw1r_32x512_8 behavioural model" registers csb0 and csb1 at each
// rising edge of clk0 and clk1 and writes or reads in the low phase only when the registered select
// is low. Note that the same model makes dout1 unknown after every rising edge of clk1, selected or
// not, so dout1 holds a word only after a selected edge, and readout_reads.sv proves that the
// readout takes it only then.
module sram_gates (
  input        clk_write,
  input        write_reset_n,
  input        write_enable,
  input [8:0]  write_row,
  input [31:0] write_data,
  input        clk_read,
  input        read_enable,
  input [8:0]  read_row
);

  wire [31:0] pins;
  wire        write_closing;

  sram_probe u_sram (
    .clk_write     (clk_write),
    .write_reset_n (write_reset_n),
    .write_enable  (write_enable),
    .write_row     (write_row),
    .write_data    (write_data),
    .clk_read      (clk_read),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_data     (pins),
    .write_closing (write_closing)
  );

  wire clk0 = pins[0];
  wire csb0 = pins[1];
  wire clk1 = pins[2];
  wire csb1 = pins[3];

  // values one step back
  reg started = 1'b0;
  reg last_clk_write;
  reg last_clk_read;
  reg last_clk0;
  reg last_clk1;
  reg last_csb0;
  reg last_csb1;
  reg last_write_enable;
  reg last_write_reset_n;
  reg last_read_enable;
  reg write_rose_before = 1'b0;
  reg read_rose_before = 1'b0;

  wire write_rose = started && clk_write && !last_clk_write;
  wire read_rose = started && clk_read && !last_clk_read;
  wire clk0_rose = started && clk0 && !last_clk0;
  wire clk1_rose = started && clk1 && !last_clk1;

  always @($global_clock) begin
    started <= 1'b1;
    last_clk_write <= clk_write;
    last_clk_read <= clk_read;
    last_clk0 <= clk0;
    last_clk1 <= clk1;
    last_csb0 <= csb0;
    last_csb1 <= csb1;
    last_write_enable <= write_enable;
    last_write_reset_n <= write_reset_n;
    last_read_enable <= read_enable;
    write_rose_before <= write_rose;
    read_rose_before <= read_rose;
  end

  // port 0's select at the last edge of clk_write, and the reset since
  reg write_edge_seen = 1'b0;
  reg selected_before;
  reg reset_since;

  always @($global_clock) begin
    if (write_rose) begin
      write_edge_seen <= 1'b1;
      selected_before <= !last_csb0;
      reset_since <= !write_reset_n;
    end else begin
      reset_since <= reset_since || !write_reset_n;
    end
  end

  // The enables and the acq reset come from registers on their own clock, so each changes only in
  // the step after a rising edge of that clock. The resets are the exception, since they assert
  // at their pins: the acq reset may assert in any step, the write enable falls with it, and the
  // read enable may fall in any step with the rd reset, which the wrapper does not see.
  always @($global_clock) begin
    if (started) begin
      if (write_reset_n && !last_write_reset_n)
        assume (write_rose_before);
      if (write_enable != last_write_enable)
        assume (write_rose_before || (!write_enable && !write_reset_n));
      if (read_enable && !last_read_enable)
        assume (read_rose_before);
    end
  end

  always @* begin
    write_pulse_high: assert (clk_write || !clk0);
    read_pulse_high: assert (clk_read || !clk1);

    if (started) begin
      write_pulse_start: assert (!clk0_rose || write_rose);
      write_pulse_end: assert (!(last_clk0 && !clk0) || !clk_write);
      read_pulse_start: assert (!clk1_rose || read_rose);
      read_pulse_end: assert (!(last_clk1 && !clk1) || !clk_read);
    end

    // the closing flag between edges, which the induction needs because a clock may stay still
    // for longer than its depth
    if (write_edge_seen && !write_rose)
      write_closing_flag: assert (write_closing == (selected_before || reset_since || !write_reset_n));

    if (write_rose && !last_csb0)
      write_select_edge: assert (clk0_rose);
    if (write_rose && last_csb0 && write_edge_seen)
      write_closing_edge: assert (clk0_rose == (selected_before || reset_since));
    if (read_rose && !last_csb1)
      read_select_edge: assert (clk1_rose);
    if (read_rose && last_csb1)
      read_idle_edge: assert (!clk1_rose);
  end

  // the cases that the properties cover, each seen in a trace
  always @* begin
    if (write_rose && last_csb0 && write_edge_seen) begin
      cover_closing_edge: cover (selected_before && !reset_since && clk0_rose);
      cover_reset_edge: cover (!selected_before && reset_since && clk0_rose);
      cover_idle_edge: cover (!selected_before && !reset_since && !clk0_rose);
    end
    cover_write_edge: cover (write_rose && !last_csb0);
    cover_read_edge: cover (read_rose && !last_csb1);
    cover_read_idle_edge: cover (read_rose && last_csb1);
  end

endmodule
