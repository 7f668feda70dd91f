module pkd_top #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk_acq,
  input  logic         clk_rd,
  input  logic         clk_ring,
  input  logic         rst_acq_n,
  input  logic         rst_rd_n,
  input  logic         rst_ring_n,

  // sample bus and pass-through, west
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_trig,
  input  logic [135:0] pt_in,

  // corrected samples and pass-through, east
  output logic [127:0] cor_data,
  output logic         cor_valid,
  output logic [135:0] pt_out,

  // readout, north
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [15:0]  rd_req_addr,
  output logic         rd_rsp_valid,
  output logic [31:0]  rd_rsp_data,

  // configuration ring, north
  input  logic         ring_data_in,
  input  logic         ring_strobe_in,
  output logic         ring_data_out,
  output logic         ring_strobe_out,

  // test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic acq_clock;
  logic rd_clock;
  logic ring_clock;
  logic acq_reset_n;
  logic rd_reset_n;
  logic ring_reset_n;

  // clock roots
  pkd_clock_mux u_acq_clock_mux (
    .clk_func    (clk_acq),
    .clk_scan    (scan_clk),
    .select_scan (scan_en),
    .clk_out     (acq_clock)
  );

  pkd_clock_mux u_rd_clock_mux (
    .clk_func    (clk_rd),
    .clk_scan    (scan_clk),
    .select_scan (scan_en),
    .clk_out     (rd_clock)
  );

  pkd_clock_mux u_ring_clock_mux (
    .clk_func    (clk_ring),
    .clk_scan    (scan_clk),
    .select_scan (scan_en),
    .clk_out     (ring_clock)
  );

  // reset synchronizers
  pkd_reset_sync u_acq_reset_sync (
    .clk       (acq_clock),
    .rst_pin_n (rst_acq_n),
    .scan_en   (scan_en),
    .rst_n     (acq_reset_n)
  );

  pkd_reset_sync u_rd_reset_sync (
    .clk       (rd_clock),
    .rst_pin_n (rst_rd_n),
    .scan_en   (scan_en),
    .rst_n     (rd_reset_n)
  );

  pkd_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_pin_n (rst_ring_n),
    .scan_en   (scan_en),
    .rst_n     (ring_reset_n)
  );

  // pass-through, west and east stage
  logic [135:0] pt_west;

  always_ff @(posedge acq_clock) begin
    pt_west <= pt_in;
    pt_out <= pt_west;
  end

  // west input registers
  logic [127:0] smp_data_west;
  logic         smp_valid_west;
  logic         smp_trig_west;

  always_ff @(posedge acq_clock or negedge acq_reset_n) begin
    if (!acq_reset_n) begin
      smp_valid_west <= 1'b0;
      smp_trig_west <= 1'b0;
    end else begin
      smp_valid_west <= smp_valid;
      smp_trig_west <= smp_trig;
    end
  end

  always_ff @(posedge acq_clock) begin
    smp_data_west <= smp_data;
  end

  // configuration
  logic         frame_request;
  logic [8:0]   frame_control;
  logic [127:0] frame_gain;
  logic [127:0] frame_offset;
  logic         frame_acknowledge;
  logic         acq_ready;
  logic         ring_error;
  logic [127:0] gain;
  logic [127:0] offset;
  logic [1:0]   ratio_code;
  logic [3:0]   phase;
  logic         segment_mode;
  logic         restarting;
  logic         stop;
  logic         env_clear;
  logic         env_idle;
  logic         clear_request;
  logic         clear_acknowledge;

  pkd_ring u_ring (
    .clk               (ring_clock),
    .rst_n             (ring_reset_n),
    .scan_en           (scan_en),
    .ring_data_in      (ring_data_in),
    .ring_strobe_in    (ring_strobe_in),
    .ring_data_out     (ring_data_out),
    .ring_strobe_out   (ring_strobe_out),
    .frame_request     (frame_request),
    .frame_control     (frame_control),
    .frame_gain        (frame_gain),
    .frame_offset      (frame_offset),
    .frame_acknowledge (frame_acknowledge),
    .acq_ready         (acq_ready),
    .ring_error        (ring_error)
  );

  pkd_config u_config (
    .clk               (acq_clock),
    .rst_n             (acq_reset_n),
    .scan_en           (scan_en),
    .ring_reset_pin_n  (rst_ring_n),
    .frame_request     (frame_request),
    .frame_control     (frame_control),
    .frame_gain        (frame_gain),
    .frame_offset      (frame_offset),
    .frame_acknowledge (frame_acknowledge),
    .ready             (acq_ready),
    .gain              (gain),
    .offset            (offset),
    .ratio_code        (ratio_code),
    .phase             (phase),
    .segment_mode      (segment_mode),
    .restarting        (restarting),
    .stop              (stop),
    .env_clear         (env_clear),
    .env_idle          (env_idle),
    .clear_request     (clear_request),
    .clear_acknowledge (clear_acknowledge)
  );

  // acquisition state at the input stage
  logic        raw_env;
  logic        raw_start;
  logic        raw_close;
  logic        armed;
  logic        running;
  logic        closed;
  logic        table_full;
  logic [7:0]  ignored_count;
  logic [5:0]  segment_count;
  logic        tree_valid;
  logic        tree_start;
  logic        tree_close;
  logic        seg_started;
  logic [31:0] seg_start_word0;
  logic [31:0] seg_start_word1;
  logic [4:0]  table_entry;
  logic [1:0]  table_word;
  logic [31:0] table_data;

  pkd_segment_table u_table (
    .clk             (acq_clock),
    .rst_n           (acq_reset_n),
    .scan_en         (scan_en),
    .segment_mode    (segment_mode),
    .restarting      (restarting),
    .stop            (stop),
    .env_clear       (env_clear),
    .in_valid        (smp_valid_west),
    .in_trigger      (smp_trig_west),
    .in_env          (raw_env),
    .in_start        (raw_start),
    .in_close        (raw_close),
    .armed           (armed),
    .running         (running),
    .closed          (closed),
    .table_full      (table_full),
    .ignored_count   (ignored_count),
    .segment_count   (segment_count),
    .tree_valid      (tree_valid),
    .tree_start      (tree_start),
    .seg_started     (seg_started),
    .seg_start_word0 (seg_start_word0[29:0]),
    .seg_start_word1 (seg_start_word1[21:0]),
    .read_entry      (table_entry),
    .read_word       (table_word),
    .read_data       (table_data)
  );

  // correction
  logic         corrected_valid;
  logic [127:0] corrected_data;
  logic [2:0]   corrected_side;

  pkd_correct #(
    .SIDE (3)
  ) u_correct (
    .clk       (acq_clock),
    .rst_n     (acq_reset_n),
    .in_valid  (smp_valid_west),
    .in_data   (smp_data_west),
    .in_side   ({raw_close, raw_start, raw_env}),
    .gain      (gain),
    .offset    (offset),
    .out_valid (corrected_valid),
    .out_data  (corrected_data),
    .out_side  (corrected_side)
  );

  // corrected samples, transport and east output register
  logic         cor_valid_transport;
  logic [127:0] cor_data_transport;

  always_ff @(posedge acq_clock or negedge acq_reset_n) begin
    if (!acq_reset_n) begin
      cor_valid_transport <= 1'b0;
      cor_valid <= 1'b0;
    end else begin
      cor_valid_transport <= corrected_valid;
      cor_valid <= cor_valid_transport;
    end
  end

  always_ff @(posedge acq_clock) begin
    cor_data_transport <= corrected_data;
    cor_data <= cor_data_transport;
  end

  // column aligner and min/max trees
  logic         aligned_valid;
  logic [127:0] aligned_data;
  logic         aligned_start;
  logic         aligned_close;
  logic [127:0] pairs2;
  logic [63:0]  pairs4;
  logic [31:0]  pairs8;
  logic [15:0]  pairs16;

  pkd_align u_align (
    .clk       (acq_clock),
    .rst_n     (acq_reset_n),
    .phase     (phase),
    .in_valid  (corrected_valid),
    .in_data   (corrected_data),
    .in_env    (corrected_side[0]),
    .in_start  (corrected_side[1]),
    .in_close  (corrected_side[2]),
    .out_valid (aligned_valid),
    .out_data  (aligned_data),
    .out_start (aligned_start),
    .out_close (aligned_close)
  );

  pkd_minmax_tree u_tree (
    .clk       (acq_clock),
    .rst_n     (acq_reset_n),
    .in_valid  (aligned_valid),
    .in_data   (aligned_data),
    .in_start  (aligned_start),
    .in_close  (aligned_close),
    .out_valid (tree_valid),
    .out_start (tree_start),
    .out_close (tree_close),
    .pairs2    (pairs2),
    .pairs4    (pairs4),
    .pairs8    (pairs8),
    .pairs16   (pairs16)
  );

  // pyramid, bank router and banks
  logic [7:0]     level0_banks;
  logic [7:0]     level0_row;
  logic [127:0]   level0_data;
  logic [5*8-1:0] upper_banks;
  logic [5*9-1:0] upper_row;
  logic [5*32-1:0] upper_data;
  logic           pyramid_busy;
  logic [7:0]     write_enable;
  logic [8*9-1:0] write_row;
  logic [8*32-1:0] write_data;
  logic [191:0]   commit_count;
  logic [23:0]    drop_events;
  logic           overflow;
  logic [5:0]     count_wrapped;
  logic [7:0]     bank_read_enable;
  logic [8:0]     bank_read_row;
  logic [255:0]   bank_read_data;

  pkd_pyramid u_pyramid (
    .clk             (acq_clock),
    .rst_n           (acq_reset_n),
    .ratio_code      (ratio_code),
    .env_discard     (restarting),
    .env_clear       (env_clear),
    .tree_valid      (tree_valid),
    .tree_start      (tree_start),
    .tree_close      (tree_close),
    .pairs2          (pairs2),
    .pairs4          (pairs4),
    .pairs8          (pairs8),
    .pairs16         (pairs16),
    .seg_started     (seg_started),
    .seg_start_word0 (seg_start_word0),
    .seg_start_word1 (seg_start_word1),
    .level0_banks    (level0_banks),
    .level0_row      (level0_row),
    .level0_data     (level0_data),
    .upper_banks     (upper_banks),
    .upper_row       (upper_row),
    .upper_data      (upper_data),
    .pyramid_busy    (pyramid_busy)
  );

  pkd_bank_router #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_router (
    .clk           (acq_clock),
    .rst_n         (acq_reset_n),
    .scan_en       (scan_en),
    .env_clear     (env_clear),
    .level0_banks  (level0_banks),
    .level0_row    (level0_row),
    .level0_data   (level0_data),
    .upper_banks   (upper_banks),
    .upper_row     (upper_row),
    .upper_data    (upper_data),
    .pyramid_busy  (pyramid_busy),
    .write_enable  (write_enable),
    .write_row     (write_row),
    .write_data    (write_data),
    .commit_count  (commit_count),
    .drop_events   (drop_events),
    .overflow      (overflow),
    .count_wrapped (count_wrapped),
    .env_idle      (env_idle)
  );

  // banks 0 to 3 form the north row, 4 to 7 the south row
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    pkd_sram u_bank (
      .clk_write    (acq_clock),
      .write_enable (write_enable[bank]),
      .write_row    (write_row[9*bank +: 9]),
      .write_data   (write_data[32*bank +: 32]),
      .clk_read     (rd_clock),
      .read_enable  (bank_read_enable[bank]),
      .read_row     (bank_read_row),
      .read_data    (bank_read_data[32*bank +: 32])
    );
  end

  // published counts, clk_acq to clk_rd
  logic [29:0]  level0_gray;
  logic [159:0] level_gray;
  logic [23:0]  drop_gray;
  logic [5:0]   segment_gray;
  logic [7:0]   ignored_gray;
  logic [10:0]  status_flags;
  logic [191:0] level_copy;
  logic [23:0]  drop_copy;
  logic [5:0]   segment_copy;
  logic [7:0]   ignored_copy;
  logic [10:0]  flag_copy;
  logic         ring_error_copy;

  pkd_count_publish u_publish (
    .clk           (acq_clock),
    .rst_n         (acq_reset_n),
    .env_clear     (env_clear),
    .commit_count  (commit_count),
    .drop_events   (drop_events),
    .segment_count (segment_count),
    .ignored_count (ignored_count),
    .table_full    (table_full),
    .armed         (armed),
    .running       (running),
    .closed        (closed),
    .overflow      (overflow),
    .count_wrapped (count_wrapped),
    .level0_gray   (level0_gray),
    .level_gray    (level_gray),
    .drop_gray     (drop_gray),
    .segment_gray  (segment_gray),
    .ignored_gray  (ignored_gray),
    .status_flags  (status_flags)
  );

  pkd_count_receive u_receive (
    .clk               (rd_clock),
    .rst_n             (rd_reset_n),
    .acq_reset_pin_n   (rst_acq_n),
    .level0_gray       (level0_gray),
    .level_gray        (level_gray),
    .drop_gray         (drop_gray),
    .segment_gray      (segment_gray),
    .ignored_gray      (ignored_gray),
    .status_flags      (status_flags),
    .ring_error        (ring_error),
    .clear_request     (clear_request),
    .clear_acknowledge (clear_acknowledge),
    .level_count       (level_copy),
    .drop_count        (drop_copy),
    .segment_count     (segment_copy),
    .ignored_count     (ignored_copy),
    .flags             (flag_copy),
    .ring_error_seen   (ring_error_copy)
  );

  // readout
  pkd_readout u_readout (
    .clk              (rd_clock),
    .rst_n            (rd_reset_n),
    .scan_en          (scan_en),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .bank_read_enable (bank_read_enable),
    .bank_read_row    (bank_read_row),
    .bank_read_data   (bank_read_data),
    .table_entry      (table_entry),
    .table_word       (table_word),
    .table_data       (table_data),
    .level_count      (level_copy),
    .drop_count       (drop_copy),
    .segment_count    (segment_copy),
    .ignored_count    (ignored_copy),
    .flags            (flag_copy),
    .ring_error       (ring_error_copy)
  );

  // chains are stitched by the layout flow
  assign scan_out = '0;

endmodule
