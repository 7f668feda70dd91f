module pkd_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ring_data_in,
  input  logic         ring_strobe_in,
  output logic         ring_data_out,
  output logic         ring_strobe_out,

  output logic         frame_request,
  output logic [8:0]   frame_control,
  output logic [127:0] frame_gain,
  output logic [127:0] frame_offset,
  input  logic         frame_acknowledge,
  input  logic         acq_ready,

  output logic         ring_error
);

  localparam int FRAME_BITS = 280;

  // x^280 mod (x^8 + x^2 + x + 1), the weight of the bit that leaves the window
  localparam logic [7:0] LEAVING_REMAINDER = 8'hab;

  // the check starts at 0xff, so a good frame's window, kept as the frame mod the
  // polynomial, leaves 0xff * x^272 mod the polynomial instead of zero
  localparam logic [7:0] GOOD_REMAINDER = 8'h55;

  logic [FRAME_BITS-1:0] shift;
  logic [7:0]            remainder;
  logic [8:0]            strobe_length;
  logic                  strobe_seen_low;
  logic                  acknowledge_synced;
  logic                  ready_synced;
  logic                  busy;
  logic                  strobe_fall;
  logic                  frame_good;
  logic                  load;
  logic                  shift_clock;
  logic                  hold_clock;

  // shift register and window remainder
  // open in reset as well, so that the window and its remainder always start equal
  pkd_clock_gate u_shift_gate (
    .clk_in      (clk),
    .enable      (ring_strobe_in || !rst_n),
    .test_enable (scan_en),
    .clk_out     (shift_clock)
  );

  // The remainder is kept for the last 280 bits only: a bit that leaves the
  // window takes its weight back out, so the check needs no 280-bit XOR tree.
  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      remainder <= '0;
    end else begin
      shift <= {shift[FRAME_BITS-2:0], ring_data_in};
      remainder <= {remainder[6:0], ring_data_in}
                 ^ (remainder[7] ? 8'h07 : 8'h00)
                 ^ (shift[FRAME_BITS-1] ? LEAVING_REMAINDER : 8'h00);
    end
  end

  // strobe length and seen-low rule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_length <= '0;
      strobe_seen_low <= 1'b0;
    end else begin
      if (!ring_strobe_in) begin
        strobe_length <= '0;
      end else if (strobe_length != 9'(FRAME_BITS)) begin
        strobe_length <= strobe_length + 9'd1;
      end

      if (!ring_strobe_in) begin
        strobe_seen_low <= 1'b1;
      end
    end
  end

  // transfer to clk_acq
  pkd_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_acknowledge),
    .q     (acknowledge_synced)
  );

  pkd_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acq_ready),
    .q     (ready_synced)
  );

  assign busy = (frame_request != acknowledge_synced) || !ready_synced;
  assign strobe_fall = ring_strobe_out && !ring_strobe_in;
  assign frame_good = strobe_seen_low
                   && (strobe_length == 9'(FRAME_BITS))
                   && (remainder == GOOD_REMAINDER)
                   && !busy;
  assign load = strobe_fall && frame_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_request <= 1'b0;
      ring_error <= 1'b0;
    end else begin
      if (load) begin
        frame_request <= !frame_request;
      end

      if (strobe_fall && !frame_good) begin
        ring_error <= 1'b1;
      end
    end
  end

  // hold register
  pkd_clock_gate u_hold_gate (
    .clk_in      (clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    frame_control <= shift[272:264];
    frame_gain <= shift[263:136];
    frame_offset <= shift[135:8];
  end

  // ring outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_strobe_out <= 1'b0;
      ring_data_out <= 1'b0;
    end else begin
      ring_strobe_out <= ring_strobe_in;
      ring_data_out <= ring_strobe_in && shift[FRAME_BITS-1];
    end
  end

endmodule
