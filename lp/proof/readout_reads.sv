module readout_reads (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         rd_req_valid,
  input [15:0]  rd_req_addr,
  input [255:0] bank_read_data,
  input [31:0]  table_data,
  input [191:0] level_count,
  input [23:0]  drop_count,
  input [5:0]   segment_count,
  input [7:0]   ignored_count,
  input [12:0]  flags,
  input         ring_error
);

  wire [7:0]  bank_read_enable;
  wire        north_clock;
  wire        south_clock;
  wire [31:0] north_capture;
  wire [31:0] south_capture;
  wire        access_valid;
  wire        access_bank;
  wire [2:0]  access_select;

  readout_probe u_readout (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (),
    .rd_req_addr      (rd_req_addr),
    .rd_rsp_valid     (),
    .rd_rsp_data      (),
    .bank_read_enable (bank_read_enable),
    .bank_read_row    (),
    .bank_read_data   (bank_read_data),
    .table_entry      (),
    .table_word       (),
    .table_data       (table_data),
    .level_count      (level_count),
    .drop_count       (drop_count),
    .segment_count    (segment_count),
    .ignored_count    (ignored_count),
    .flags            (flags),
    .ring_error       (ring_error),
    .north_clock      (north_clock),
    .south_clock      (south_clock),
    .north_capture    (north_capture),
    .south_capture    (south_capture),
    .access_valid     (access_valid),
    .access_bank      (access_bank),
    .access_select    (access_select)
  );

  // functional mode, in which scan_en is held low, since in shift the test enable opens every gate;
  // the reset, the requests and the bank data are left free
  always @*
    assume (!scan_en);

  // values one step back
  reg         started = 1'b0;
  reg         last_clk;
  reg         last_north_clock;
  reg         last_south_clock;
  reg [7:0]   last_enable;
  reg [255:0] last_data;

  wire clk_rose = started && clk && !last_clk;
  wire north_rose = started && north_clock && !last_north_clock;
  wire south_rose = started && south_clock && !last_south_clock;

  always @($global_clock) begin
    started <= 1'b1;
    last_clk <= clk;
    last_north_clock <= north_clock;
    last_south_clock <= south_clock;
    last_enable <= bank_read_enable;
    last_data <= bank_read_data;
  end

  // the bank read enables of the cycle before the present one, taken at each rising edge of clk
  reg       edge_seen = 1'b0;
  reg [7:0] enable_before;

  always @($global_clock) begin
    if (clk_rose) begin
      edge_seen <= 1'b1;
      enable_before <= last_enable;
    end
  end

  // a capture register that loads takes the word of a bank whose read enable was high in the
  // cycle before
  reg north_from_enabled;
  reg south_from_enabled;

  always @* begin
    north_from_enabled = 1'b0;
    south_from_enabled = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      if (enable_before[bank] && north_capture == last_data[32 * bank +: 32])
        north_from_enabled = 1'b1;
      if (enable_before[bank + 4] && south_capture == last_data[32 * (bank + 4) +: 32])
        south_from_enabled = 1'b1;
    end
  end

  always @* begin
    if (edge_seen && north_rose)
      north_read: assert (north_from_enabled);
    if (edge_seen && south_rose)
      south_read: assert (south_from_enabled);

    // the access flags between edges, which the induction needs because the clock may stay
    // still for longer than its depth
    if (edge_seen && !clk_rose && access_valid && access_bank)
      access_enabled: assert (enable_before[access_select]);
  end

  always @* begin
    if (edge_seen) begin
      cover_north_read: cover (north_rose);
      cover_south_read: cover (south_rose);
    end
  end

endmodule
