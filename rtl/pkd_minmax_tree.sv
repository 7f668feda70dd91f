module pkd_minmax_tree (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_start,
  input  logic         in_close,
  output logic         out_valid,
  output logic         out_start,
  output logic         out_close,
  output logic [127:0] pairs2,
  output logic [63:0]  pairs4,
  output logic [31:0]  pairs8,
  output logic [15:0]  pairs16
);

  logic [127:0] level_two;
  logic [63:0]  level_four;
  logic [127:0] level_two_held;
  logic [63:0]  level_four_held;
  logic [31:0]  level_eight;
  logic [15:0]  level_sixteen;
  logic         valid_first;
  logic         start_first;
  logic         close_first;

  // first stage: pairs of 2 and of 4
  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      logic [7:0] even;
      logic [7:0] odd;
      even = in_data[16*pair +: 8];
      odd = in_data[16*pair+8 +: 8];
      if (even < odd) begin
        level_two[16*pair +: 16] = {odd, even};
      end else begin
        level_two[16*pair +: 16] = {even, odd};
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      level_four[16*pair +: 16] = merge(level_two[32*pair +: 16], level_two[32*pair+16 +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    level_two_held <= level_two;
    level_four_held <= level_four;
  end

  // second stage: pairs of 8 and of 16
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      level_eight[16*pair +: 16] = merge(level_four_held[32*pair +: 16], level_four_held[32*pair+16 +: 16]);
    end
    level_sixteen = merge(level_eight[15:0], level_eight[31:16]);
  end

  always_ff @(posedge clk) begin
    pairs2 <= level_two_held;
    pairs4 <= level_four_held;
    pairs8 <= level_eight;
    pairs16 <= level_sixteen;
  end

  // sideband
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_first <= 1'b0;
      start_first <= 1'b0;
      close_first <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_close <= 1'b0;
    end else begin
      valid_first <= in_valid;
      start_first <= in_start;
      close_first <= in_close;
      out_valid <= valid_first;
      out_start <= start_first;
      out_close <= close_first;
    end
  end

  function automatic logic [15:0] merge(input logic [15:0] first, input logic [15:0] second);
    logic [7:0] low;
    logic [7:0] high;
    low = (second[7:0] < first[7:0]) ? second[7:0] : first[7:0];
    high = (second[15:8] > first[15:8]) ? second[15:8] : first[15:8];
    return {high, low};
  endfunction

endmodule
