module pkd_level #(
  parameter int LEVEL = 0,
  localparam int WORDS = (LEVEL == 0) ? 4 : 1,
  localparam int PAIR_WIDTH = (LEVEL == 0) ? 240 : (LEVEL == 1) ? 48 : 16,
  localparam int OFFSET_WIDTH = (LEVEL == 0) ? 11 : (LEVEL == 1) ? 10 : (LEVEL == 2) ? 9 : (LEVEL == 3) ? 8 : 7,
  localparam int ROW_WIDTH = (LEVEL == 0) ? 8 : 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              ratio_code,
  input  logic                    discard,
  input  logic                    clear,
  input  logic                    in_valid,
  input  logic                    in_start,
  input  logic                    in_close,
  input  logic [PAIR_WIDTH-1:0]   in_pairs,
  output logic [7:0]              word_banks,
  output logic [ROW_WIDTH-1:0]    word_row,
  output logic [32*WORDS-1:0]     word_data,
  output logic [OFFSET_WIDTH-1:0] start_offset
);

  localparam logic [15:0] EMPTY_PAIR = 16'h00ff;
  localparam logic [31:0] PAD_WORD = 32'h00ff00ff;

  logic valid;
  logic start;
  logic close;

  assign valid = in_valid && !discard;
  assign start = in_start && !discard;
  assign close = in_close && !discard;

  logic [OFFSET_WIDTH-1:0] offset;
  logic                    half;
  logic [15:0]             held;

  if (LEVEL == 0) begin : g_base

    logic [127:0] pairs2;
    logic [63:0]  pairs4;
    logic [31:0]  pairs8;
    logic [15:0]  pairs16;

    assign pairs2 = in_pairs[127:0];
    assign pairs4 = in_pairs[191:128];
    assign pairs8 = in_pairs[223:192];
    assign pairs16 = in_pairs[239:224];

    // data words of this tree word
    // Ratio codes 0 to 2 give whole words, so only code 3 ever holds a half word.
    logic        half_in;
    logic [2:0]  data_words;
    logic        half_after;
    logic [15:0] held_after;

    always_comb begin
      half_in = half && !start;
      half_after = half_in;
      held_after = held;
      data_words = 3'd0;
      if (valid) begin
        case (ratio_code)
          2'd0: data_words = 3'd4;
          2'd1: data_words = 3'd2;
          2'd2: data_words = 3'd1;
          default: begin
            data_words = 3'(half_in);
            half_after = !half_in;
            if (!half_in) begin
              held_after = pairs16;
            end
          end
        endcase
      end
    end

    // closing words: the open half word, then pads to a group of four
    // A start closes the state before its word and a close the state after it.
    logic        close_half;
    logic [15:0] close_held;
    logic [1:0]  close_group;
    logic [1:0]  pad_words;
    logic [2:0]  close_words;
    logic [2:0]  close_first;
    logic [2:0]  data_first;
    logic [2:0]  total_words;

    always_comb begin
      close_half = start ? half : half_after;
      close_held = start ? held : held_after;
      close_group = start ? offset[1:0] : offset[1:0] + data_words[1:0];
      pad_words = 2'd0 - (close_group + 2'(close_half));
      close_words = (start || close) ? 3'(close_half) + 3'(pad_words) : 3'd0;
      close_first = start ? 3'd0 : data_words;
      data_first = start ? close_words : 3'd0;
      total_words = data_words + close_words;
    end

    // words by bank
    // The word for bank b sits at b[1:0], so that every bank has a fixed
    // source. Slot is the word's place in address order.
    logic [7:0]   bank_valid;
    logic [127:0] bank_data;

    always_comb begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_valid[bank] = (3'(bank) - offset[2:0]) < total_words;
      end
    end

    always_comb begin
      for (int position = 0; position < 4; position++) begin
        logic [2:0] slot;
        logic       index;

        slot = {1'b0, 2'(position) - offset[1:0]};
        index = 1'(slot - data_first);
        if (slot >= close_first && slot < close_first + close_words) begin
          if (slot == close_first && close_half) begin
            bank_data[32*position +: 32] = {EMPTY_PAIR, close_held};
          end else begin
            bank_data[32*position +: 32] = PAD_WORD;
          end
        end else begin
          case (ratio_code)
            2'd0: bank_data[32*position +: 32] = pairs2[32*slot[1:0] +: 32];
            2'd1: bank_data[32*position +: 32] = pairs4[32*index +: 32];
            2'd2: bank_data[32*position +: 32] = pairs8;
            default: bank_data[32*position +: 32] = {pairs16, held};
          endcase
        end
      end
    end

    assign start_offset = offset + OFFSET_WIDTH'(close_words);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
        half <= 1'b0;
        word_banks <= '0;
      end else if (clear) begin
        offset <= '0;
        half <= 1'b0;
        word_banks <= '0;
      end else begin
        offset <= offset + OFFSET_WIDTH'(total_words);
        half <= half_after && !close && !discard;
        word_banks <= bank_valid;
      end
    end

    always_ff @(posedge clk) begin
      held <= held_after;
      word_row <= offset[10:3];
      word_data <= bank_data;
    end

    word_limit : assert property (@(posedge clk) disable iff (!rst_n) total_words <= 3'd4);

  end else begin : g_upper

    localparam int ROOT_WIDTH = 2 * LEVEL;
    localparam logic [8:0] ROW_BASE = (LEVEL == 1) ? 9'h100 : (LEVEL == 2) ? 9'h180 : (LEVEL == 3) ? 9'h1c0 : (LEVEL == 4) ? 9'h1e0 : 9'h1f0;

    logic        direct;
    logic [15:0] root;
    logic [31:0] pairs8;

    if (LEVEL == 1) begin : g_direct
      assign pairs8 = in_pairs[31:0];
      assign root = in_pairs[47:32];
      assign direct = ratio_code == 2'd0;
    end else begin : g_roots
      assign pairs8 = '0;
      assign root = in_pairs;
      assign direct = 1'b0;
    end

    // roots per pair, 2 ** (ratio_code + 2 * LEVEL - 3)
    logic [ROOT_WIDTH-1:0] last_root;

    always_comb begin
      last_root = '0;
      for (int bit_index = 0; bit_index < ROOT_WIDTH; bit_index++) begin
        if (bit_index < int'(ratio_code) + 2 * LEVEL - 3) begin
          last_root[bit_index] = 1'b1;
        end
      end
    end

    logic [ROOT_WIDTH-1:0] roots;
    logic [15:0]           extreme;

    // data step on the state that a start leaves fresh
    logic                  half_in;
    logic [ROOT_WIDTH-1:0] roots_in;
    logic [15:0]           pair_in;
    logic [15:0]           merged;
    logic                  complete;
    logic                  data_valid;
    logic [31:0]           data_word;
    logic                  half_after;
    logic [15:0]           held_after;
    logic [ROOT_WIDTH-1:0] roots_after;
    logic [15:0]           extreme_after;

    always_comb begin
      half_in = half && !start;
      roots_in = start ? '0 : roots;
      pair_in = (roots_in == '0) ? EMPTY_PAIR : extreme;
      merged[7:0] = (root[7:0] < pair_in[7:0]) ? root[7:0] : pair_in[7:0];
      merged[15:8] = (root[15:8] > pair_in[15:8]) ? root[15:8] : pair_in[15:8];
      complete = valid && !direct && roots_in == last_root;
      data_valid = valid && (direct || (complete && half_in));
      data_word = direct ? pairs8 : {merged, held};
      half_after = complete ? !half_in : half_in;
      held_after = (complete && !half_in) ? merged : held;
      roots_after = roots_in;
      if (valid && !direct) begin
        roots_after = complete ? '0 : roots_in + 1'b1;
      end
      extreme_after = valid ? merged : extreme;
    end

    // closing word: the open pair and the open half word
    logic                  close_partial;
    logic                  close_half;
    logic [15:0]           close_held;
    logic [15:0]           close_pair;
    logic                  close_valid;
    logic [31:0]           close_word;

    always_comb begin
      close_partial = start ? (roots != '0) : (roots_after != '0);
      close_half = start ? half : half_after;
      close_held = start ? held : held_after;
      close_pair = start ? extreme : extreme_after;
      close_valid = (start || close) && (close_partial || close_half);
      if (!close_partial) begin
        close_word = {EMPTY_PAIR, close_held};
      end else if (close_half) begin
        close_word = {close_pair, close_held};
      end else begin
        close_word = {EMPTY_PAIR, close_pair};
      end
    end

    assign start_offset = offset + OFFSET_WIDTH'(close_valid);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
        half <= 1'b0;
        roots <= '0;
        word_banks <= '0;
      end else if (clear) begin
        offset <= '0;
        half <= 1'b0;
        roots <= '0;
        word_banks <= '0;
      end else begin
        offset <= offset + OFFSET_WIDTH'(data_valid || close_valid);
        half <= half_after && !close && !discard;
        roots <= (close || discard) ? '0 : roots_after;
        word_banks <= (data_valid || close_valid) ? 8'(1) << offset[2:0] : 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      held <= held_after;
      extreme <= extreme_after;
      word_row <= ROW_BASE | 9'(offset[OFFSET_WIDTH-1:3]);
      word_data <= data_valid ? data_word : close_word;
    end

    one_word : assert property (@(posedge clk) disable iff (!rst_n) !(data_valid && close_valid));

  end

endmodule
