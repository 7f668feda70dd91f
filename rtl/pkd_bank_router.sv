module pkd_bank_router #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            env_clear,
  input  logic [7:0]      level0_banks,
  input  logic [7:0]      level0_row,
  input  logic [127:0]    level0_data,
  input  logic [5*8-1:0]  upper_banks,
  input  logic [5*9-1:0]  upper_row,
  input  logic [5*32-1:0] upper_data,
  input  logic            pyramid_busy,
  output logic [7:0]      write_enable,
  output logic [8*9-1:0]  write_row,
  output logic [8*32-1:0] write_data,
  output logic [6*32-1:0] commit_count,
  output logic [6*4-1:0]  drop_events,
  output logic            overflow,
  output logic [5:0]      count_wrapped,
  output logic            env_idle
);

  localparam int BANKS = 8;
  localparam int LEVELS = 6;

  // level 0 rows
  // Level-0 words sit in consecutive banks. When a run of them passes bank 7
  // the banks after it are on the next row.
  logic [7:0] level0_row_next;
  logic [7:0] level0_wrapped;

  assign level0_row_next = level0_row + 8'd1;

  always_comb begin
    logic run;

    run = level0_banks[7];
    for (int bank = 0; bank < BANKS; bank++) begin
      run = run && level0_banks[bank];
      level0_wrapped[bank] = run;
    end
  end

  // lanes and queues
  logic [LEVELS-1:0] bank_drop [BANKS];
  logic [BANKS-1:0]  bank_empty;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [5:0]      lane_valid;
    logic [6*9-1:0]  lane_row;
    logic [6*32-1:0] lane_data;

    assign lane_valid[0] = level0_banks[bank];
    assign lane_data[31:0] = level0_data[32*(bank % 4) +: 32];
    assign lane_row[8:0] = {1'b0, level0_wrapped[bank] ? level0_row_next : level0_row};

    for (genvar level = 1; level < LEVELS; level++) begin : g_upper
      assign lane_valid[level] = upper_banks[8*(level-1) + bank];
      assign lane_row[9*level +: 9] = upper_row[9*(level-1) +: 9];
      assign lane_data[32*level +: 32] = upper_data[32*(level-1) +: 32];
    end

    pkd_bank_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .lane_valid   (lane_valid),
      .lane_row     (lane_row),
      .lane_data    (lane_data),
      .lane_drop    (bank_drop[bank]),
      .write_enable (write_enable[bank]),
      .write_row    (write_row[9*bank +: 9]),
      .write_data   (write_data[32*bank +: 32]),
      .empty        (bank_empty[bank])
    );
  end

  // drops per level, registered to keep the counters off the queue path
  logic [LEVELS-1:0] level_drop;
  logic [LEVELS-1:0] level_drop_seen;

  always_comb begin
    level_drop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      level_drop = level_drop | bank_drop[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_drop_seen <= '0;
    end else if (env_clear) begin
      level_drop_seen <= '0;
    end else begin
      level_drop_seen <= level_drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_events <= '0;
      overflow <= 1'b0;
    end else if (env_clear) begin
      drop_events <= '0;
      overflow <= 1'b0;
    end else begin
      for (int level = 0; level < LEVELS; level++) begin
        if (level_drop_seen[level] && drop_events[4*level +: 4] != 4'hf) begin
          drop_events[4*level +: 4] <= drop_events[4*level +: 4] + 4'd1;
        end
      end
      if (|level_drop_seen) begin
        overflow <= 1'b1;
      end
    end
  end

  // retire line
  // A word offered in cycle t finds fewer than QUEUE_DEPTH words ahead, so it
  // is on the bank port by cycle t + QUEUE_DEPTH - 1 and in the macro after
  // the falling edge of cycle t + QUEUE_DEPTH. The counts take it one cycle
  // later, which is never early, and a dropped word retires the same way.
  logic [LEVELS-1:0] retire_in;
  logic [LEVELS-1:0] retire_line [QUEUE_DEPTH];
  logic [LEVELS-1:0] retire_pending;

  // a level-0 group ends with a word in bank 3 or 7
  assign retire_in[0] = level0_banks[3] || level0_banks[7];

  for (genvar level = 1; level < LEVELS; level++) begin : g_retire
    assign retire_in[level] = |upper_banks[8*level-1 -: 8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < QUEUE_DEPTH; stage++) begin
        retire_line[stage] <= '0;
      end
    end else if (env_clear) begin
      for (int stage = 0; stage < QUEUE_DEPTH; stage++) begin
        retire_line[stage] <= '0;
      end
    end else begin
      retire_line[0] <= retire_in;
      for (int stage = 1; stage < QUEUE_DEPTH; stage++) begin
        retire_line[stage] <= retire_line[stage-1];
      end
    end
  end

  always_comb begin
    retire_pending = '0;
    for (int stage = 0; stage < QUEUE_DEPTH; stage++) begin
      retire_pending = retire_pending | retire_line[stage];
    end
  end

  // commit counts, level 0 in groups of four
  logic [29:0] group_count;
  logic [31:0] word_count [1:LEVELS-1];
  logic [LEVELS-1:0] retire;

  assign retire = retire_line[QUEUE_DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
      for (int level = 1; level < LEVELS; level++) begin
        word_count[level] <= '0;
      end
      count_wrapped <= '0;
    end else if (env_clear) begin
      group_count <= '0;
      for (int level = 1; level < LEVELS; level++) begin
        word_count[level] <= '0;
      end
      count_wrapped <= '0;
    end else begin
      if (retire[0]) begin
        group_count <= group_count + 30'd1;
        if (&group_count) begin
          count_wrapped[0] <= 1'b1;
        end
      end
      for (int level = 1; level < LEVELS; level++) begin
        if (retire[level]) begin
          word_count[level] <= word_count[level] + 32'd1;
          if (&word_count[level]) begin
            count_wrapped[level] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    commit_count[31:0] = {group_count, 2'b00};
    for (int level = 1; level < LEVELS; level++) begin
      commit_count[32*level +: 32] = word_count[level];
    end
  end

  // idle: nothing offered, queued, dropped or waiting to retire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      env_idle <= 1'b0;
    end else begin
      env_idle <= !pyramid_busy && (&bank_empty) && !(|retire_pending) && !(|level_drop_seen);
    end
  end

endmodule
