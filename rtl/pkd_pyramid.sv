module pkd_pyramid (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      ratio_code,
  input  logic            env_discard,
  input  logic            env_clear,
  input  logic            tree_valid,
  input  logic            tree_start,
  input  logic            tree_close,
  input  logic [127:0]    pairs2,
  input  logic [63:0]     pairs4,
  input  logic [31:0]     pairs8,
  input  logic [15:0]     pairs16,
  output logic            seg_started,
  output logic [31:0]     seg_start_word0,
  output logic [31:0]     seg_start_word1,
  output logic [7:0]      level0_banks,
  output logic [7:0]      level0_row,
  output logic [127:0]    level0_data,
  output logic [5*8-1:0]  upper_banks,
  output logic [5*9-1:0]  upper_row,
  output logic [5*32-1:0] upper_data,
  output logic            pyramid_busy
);

  localparam int LEVELS = 6;

  // tree slot
  // A slot that both starts and stops a segment gets its close one cycle
  // later, so that no level has two segments to close in one cycle.
  logic slot_valid;
  logic slot_start;
  logic slot_close;
  logic close_pending;
  logic close_request;

  assign close_request = (tree_close || close_pending) && !env_discard;
  assign slot_valid = tree_valid && !env_discard;
  assign slot_start = tree_start && !env_discard;
  assign slot_close = close_request && !slot_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else if (env_clear) begin
      close_pending <= 1'b0;
    end else begin
      close_pending <= close_request && slot_start;
    end
  end

  // stagger, one cycle per level
  logic [LEVELS-1:1] stage_valid;
  logic [LEVELS-1:1] stage_start;
  logic [LEVELS-1:1] stage_close;
  logic [15:0]       stage_root [1:LEVELS-1];
  logic [31:0]       stage_pairs8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_close <= '0;
    end else if (env_clear || env_discard) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_close <= '0;
    end else begin
      stage_valid <= {stage_valid[LEVELS-2:1], slot_valid};
      stage_start <= {stage_start[LEVELS-2:1], slot_start};
      stage_close <= {stage_close[LEVELS-2:1], slot_close};
    end
  end

  always_ff @(posedge clk) begin
    stage_root[1] <= pairs16;
    for (int level = 2; level < LEVELS; level++) begin
      stage_root[level] <= stage_root[level-1];
    end
    stage_pairs8 <= pairs8;
  end

  // levels
  logic [10:0] start_offset0;
  logic [9:0]  start_offset1;
  logic [8:0]  start_offset2;
  logic [7:0]  start_offset3;
  logic [6:0]  start_offset4;
  logic [6:0]  start_offset5;

  pkd_level #(
    .LEVEL (0)
  ) u_level0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ratio_code   (ratio_code),
    .discard      (env_discard),
    .clear        (env_clear),
    .in_valid     (slot_valid),
    .in_start     (slot_start),
    .in_close     (slot_close),
    .in_pairs     ({pairs16, pairs8, pairs4, pairs2}),
    .word_banks   (level0_banks),
    .word_row     (level0_row),
    .word_data    (level0_data),
    .start_offset (start_offset0)
  );

  pkd_level #(
    .LEVEL (1)
  ) u_level1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ratio_code   (ratio_code),
    .discard      (env_discard),
    .clear        (env_clear),
    .in_valid     (stage_valid[1]),
    .in_start     (stage_start[1]),
    .in_close     (stage_close[1]),
    .in_pairs     ({stage_root[1], stage_pairs8}),
    .word_banks   (upper_banks[7:0]),
    .word_row     (upper_row[8:0]),
    .word_data    (upper_data[31:0]),
    .start_offset (start_offset1)
  );

  pkd_level #(
    .LEVEL (2)
  ) u_level2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ratio_code   (ratio_code),
    .discard      (env_discard),
    .clear        (env_clear),
    .in_valid     (stage_valid[2]),
    .in_start     (stage_start[2]),
    .in_close     (stage_close[2]),
    .in_pairs     (stage_root[2]),
    .word_banks   (upper_banks[15:8]),
    .word_row     (upper_row[17:9]),
    .word_data    (upper_data[63:32]),
    .start_offset (start_offset2)
  );

  pkd_level #(
    .LEVEL (3)
  ) u_level3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ratio_code   (ratio_code),
    .discard      (env_discard),
    .clear        (env_clear),
    .in_valid     (stage_valid[3]),
    .in_start     (stage_start[3]),
    .in_close     (stage_close[3]),
    .in_pairs     (stage_root[3]),
    .word_banks   (upper_banks[23:16]),
    .word_row     (upper_row[26:18]),
    .word_data    (upper_data[95:64]),
    .start_offset (start_offset3)
  );

  pkd_level #(
    .LEVEL (4)
  ) u_level4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ratio_code   (ratio_code),
    .discard      (env_discard),
    .clear        (env_clear),
    .in_valid     (stage_valid[4]),
    .in_start     (stage_start[4]),
    .in_close     (stage_close[4]),
    .in_pairs     (stage_root[4]),
    .word_banks   (upper_banks[31:24]),
    .word_row     (upper_row[35:27]),
    .word_data    (upper_data[127:96]),
    .start_offset (start_offset4)
  );

  pkd_level #(
    .LEVEL (5)
  ) u_level5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ratio_code   (ratio_code),
    .discard      (env_discard),
    .clear        (env_clear),
    .in_valid     (stage_valid[5]),
    .in_start     (stage_start[5]),
    .in_close     (stage_close[5]),
    .in_pairs     (stage_root[5]),
    .word_banks   (upper_banks[39:32]),
    .word_row     (upper_row[44:36]),
    .word_data    (upper_data[159:128]),
    .start_offset (start_offset5)
  );

  // table start words
  // Each level adds its start offset as the start flag passes it, so the
  // entry is complete when level 5 has closed the previous segment.
  logic [10:0] entry0;
  logic [20:0] entry1;
  logic [29:0] entry2;
  logic [37:0] entry3;
  logic [44:0] entry4;
  logic [51:0] entry5;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      entry0 <= start_offset0;
    end
    if (stage_start[1]) begin
      entry1 <= {start_offset1, entry0};
    end
    if (stage_start[2]) begin
      entry2 <= {start_offset2, entry1};
    end
    if (stage_start[3]) begin
      entry3 <= {start_offset3, entry2};
    end
    if (stage_start[4]) begin
      entry4 <= {start_offset4, entry3};
    end
    if (stage_start[5]) begin
      entry5 <= {start_offset5, entry4};
    end
  end

  assign seg_start_word0 = {2'b00, entry5[29:0]};
  assign seg_start_word1 = {10'd0, entry5[51:30]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_started <= 1'b0;
    end else if (env_clear || env_discard) begin
      seg_started <= 1'b0;
    end else begin
      seg_started <= stage_start[5];
    end
  end

  assign pyramid_busy = close_request || slot_valid || (|stage_valid) || (|stage_close) || (|level0_banks) || (|upper_banks);

endmodule
