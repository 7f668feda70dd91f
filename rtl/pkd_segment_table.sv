module pkd_segment_table #(
  parameter int MIN_SEGMENT_WORDS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control
  input  logic        segment_mode,
  input  logic        restarting,
  input  logic        stop,
  input  logic        env_clear,

  // raw word at the input stage
  input  logic        in_valid,
  input  logic        in_trigger,
  output logic        in_env,
  output logic        in_start,
  output logic        in_close,

  // status
  output logic        armed,
  output logic        running,
  output logic        closed,
  output logic        table_full,
  output logic [7:0]  ignored_count,
  output logic [5:0]  segment_count,

  // aligned words at the tree output
  input  logic        tree_valid,
  input  logic        tree_start,

  // segment starts from the pyramid
  input  logic        seg_started,
  input  logic [29:0] seg_start_word0,
  input  logic [21:0] seg_start_word1,

  // read port, qualified by the segment count on the reading side
  input  logic [4:0]  read_entry,
  input  logic [1:0]  read_word,
  output logic [31:0] read_data
);

  localparam int ENTRIES = 32;
  localparam int SPACING_BITS = $clog2(MIN_SEGMENT_WORDS + 1);
  localparam logic [SPACING_BITS-1:0] SPACING_DONE = SPACING_BITS'(MIN_SEGMENT_WORDS - 1);

  typedef enum logic [1:0] {
    ARMED,
    RUNNING,
    CLOSED,
    RESTARTING
  } acquisition_state_t;

  acquisition_state_t      state;
  logic                    trigger;
  logic                    accept;
  logic                    ignore;
  logic                    ignore_full;
  logic [5:0]              accepted_count;
  logic [SPACING_BITS-1:0] spacing;
  logic                    aligned;
  logic [31:0]             aligned_count;
  logic [4:0]              start_index;
  logic [ENTRIES-1:0]      start_write;
  logic [ENTRIES-1:0]      count_write;
  logic [29:0]             entry_word0 [ENTRIES];
  logic [21:0]             entry_word1 [ENTRIES];
  logic [31:0]             entry_word2 [ENTRIES];

  // trigger acceptance
  assign trigger = in_valid && in_trigger;

  always_comb begin
    in_env = 1'b0;
    in_start = 1'b0;
    in_close = 1'b0;
    accept = 1'b0;
    ignore = 1'b0;
    ignore_full = 1'b0;
    if (!restarting) begin
      case (state)
        ARMED: begin
          if (trigger) begin
            in_env = 1'b1;
            in_start = 1'b1;
            accept = 1'b1;
          end
        end
        RUNNING: begin
          in_env = in_valid;
          in_close = stop;
          if (trigger && segment_mode) begin
            if (spacing != SPACING_DONE) begin
              ignore = 1'b1;
            end else if (accepted_count == 6'(ENTRIES)) begin
              ignore = 1'b1;
              ignore_full = 1'b1;
            end else begin
              in_start = 1'b1;
              accept = 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end else begin
      // a close flushes the aligner's held word, which must not pair with the
      // first word after the restart
      in_close = 1'b1;
    end
  end

  // acquisition state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ARMED;
    end else if (restarting) begin
      state <= RESTARTING;
    end else begin
      case (state)
        ARMED: begin
          if (trigger) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (stop) begin
            state <= CLOSED;
          end
        end
        CLOSED: begin
        end
        RESTARTING: begin
          state <= ARMED;
        end
      endcase
    end
  end

  assign armed = state == ARMED;
  assign running = state == RUNNING;
  assign closed = state == CLOSED;

  // trigger counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= '0;
      spacing <= '0;
      ignored_count <= '0;
      table_full <= 1'b0;
    end else if (env_clear) begin
      accepted_count <= '0;
      spacing <= '0;
      ignored_count <= '0;
      table_full <= 1'b0;
    end else begin
      if (accept) begin
        accepted_count <= accepted_count + 6'd1;
        spacing <= '0;
      end else if (in_env && spacing != SPACING_DONE) begin
        spacing <= spacing + 1'b1;
      end

      if (ignore && ignored_count != 8'hff) begin
        ignored_count <= ignored_count + 8'd1;
      end

      if (ignore_full) begin
        table_full <= 1'b1;
      end
    end
  end

  // aligned word count and segment count, words left in the pipeline by a restart not counted
  assign aligned = tree_valid && !restarting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_count <= '0;
      start_index <= '0;
      segment_count <= '0;
    end else if (env_clear) begin
      aligned_count <= '0;
      start_index <= '0;
      segment_count <= '0;
    end else begin
      if (aligned) begin
        aligned_count <= aligned_count + 32'd1;
      end

      if (aligned && tree_start) begin
        start_index <= start_index + 5'd1;
      end

      if (seg_started && !segment_count[5]) begin
        segment_count <= segment_count + 6'd1;
      end
    end
  end

  // table entries
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        start_clock;
    logic        count_clock;
    logic [29:0] word0;
    logic [21:0] word1;
    logic [31:0] word2;

    assign start_write[k] = seg_started && (segment_count == 6'(k));
    assign count_write[k] = aligned && tree_start && (start_index == 5'(k));

    pkd_clock_gate u_start_gate (
      .clk_in      (clk),
      .enable      (start_write[k]),
      .test_enable (scan_en),
      .clk_out     (start_clock)
    );

    pkd_clock_gate u_count_gate (
      .clk_in      (clk),
      .enable      (count_write[k]),
      .test_enable (scan_en),
      .clk_out     (count_clock)
    );

    always_ff @(posedge start_clock) begin
      word0 <= seg_start_word0;
      word1 <= seg_start_word1;
    end

    always_ff @(posedge count_clock) begin
      word2 <= aligned_count;
    end

    assign entry_word0[k] = word0;
    assign entry_word1[k] = word1;
    assign entry_word2[k] = word2;
  end

  // read port
  always_comb begin
    case (read_word)
      2'd0: read_data = {2'b00, entry_word0[read_entry]};
      2'd1: read_data = {10'b0, entry_word1[read_entry]};
      2'd2: read_data = entry_word2[read_entry];
      default: read_data = '0;
    endcase
  end

endmodule
