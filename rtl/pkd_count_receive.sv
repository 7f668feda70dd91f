module pkd_count_receive (
  input  logic         clk,
  input  logic         rst_n,

  // from clk_acq and clk_ring
  input  logic         acq_reset_pin_n,
  input  logic [29:0]  level0_gray,
  input  logic [159:0] level_gray,
  input  logic [23:0]  drop_gray,
  input  logic [5:0]   segment_gray,
  input  logic [7:0]   ignored_gray,
  input  logic [10:0]  status_flags,
  input  logic         ring_error,

  // clear handshake
  input  logic         clear_request,
  output logic         clear_acknowledge,

  // copies in clk_rd
  output logic [191:0] level_count,
  output logic [23:0]  drop_count,
  output logic [5:0]   segment_count,
  output logic [7:0]   ignored_count,
  output logic [10:0]  flags,
  output logic         ring_error_seen
);

  logic         acq_running;
  logic         request_seen;
  logic [1:0]   release_count;
  logic         held;
  logic [29:0]  level0_synced;
  logic [159:0] level_synced;
  logic [23:0]  drop_synced;
  logic [5:0]   segment_synced;
  logic [7:0]   ignored_synced;
  logic [10:0]  flags_synced;
  logic [29:0]  level0_binary;
  logic [159:0] level_binary;
  logic [23:0]  drop_binary;
  logic [5:0]   segment_binary;
  logic [7:0]   ignored_binary;

  // synchronizers
  pkd_sync u_acq_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acq_reset_pin_n),
    .q     (acq_running)
  );

  pkd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_request),
    .q     (request_seen)
  );

  pkd_sync #(
    .WIDTH (30)
  ) u_level0_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (level0_gray),
    .q     (level0_synced)
  );

  pkd_sync #(
    .WIDTH (160)
  ) u_level_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (level_gray),
    .q     (level_synced)
  );

  pkd_sync #(
    .WIDTH (24)
  ) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_gray),
    .q     (drop_synced)
  );

  pkd_sync #(
    .WIDTH (6)
  ) u_segment_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (segment_gray),
    .q     (segment_synced)
  );

  pkd_sync #(
    .WIDTH (8)
  ) u_ignored_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ignored_gray),
    .q     (ignored_synced)
  );

  pkd_sync #(
    .WIDTH (11)
  ) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_flags),
    .q     (flags_synced)
  );

  pkd_sync u_ring_error_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_error),
    .q     (ring_error_seen)
  );

  // Copies read zero while clk_acq is in reset or asks for a clear, and for
  // two more cycles, by which time its cleared Gray words have passed the
  // synchronizers. The acknowledge rises with the hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 2'd2;
      clear_acknowledge <= 1'b0;
    end else begin
      if (!acq_running || request_seen) begin
        release_count <= 2'd2;
      end else if (release_count != 2'd0) begin
        release_count <= release_count - 2'd1;
      end
      clear_acknowledge <= request_seen;
    end
  end

  assign held = release_count != 2'd0;

  // Gray to binary
  function automatic logic [31:0] to_binary(input logic [31:0] gray);
    logic [31:0] binary;
    for (int i = 0; i < 32; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  assign level0_binary = 30'(to_binary({2'b00, level0_synced}));
  assign segment_binary = 6'(to_binary({26'b0, segment_synced}));
  assign ignored_binary = 8'(to_binary({24'b0, ignored_synced}));

  for (genvar level = 0; level < 5; level++) begin : g_level
    assign level_binary[32*level +: 32] = to_binary(level_synced[32*level +: 32]);
  end

  for (genvar level = 0; level < 6; level++) begin : g_drop
    assign drop_binary[4*level +: 4] = 4'(to_binary({28'b0, drop_synced[4*level +: 4]}));
  end

  // held copies
  assign level_count = held ? '0 : {level_binary, level0_binary, 2'b00};
  assign drop_count = held ? '0 : drop_binary;
  assign segment_count = held ? '0 : segment_binary;
  assign ignored_count = held ? '0 : ignored_binary;
  assign flags = held ? '0 : flags_synced;

endmodule
