module pkd_correct #(
  parameter int SIDE = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [127:0]    in_data,
  input  logic [SIDE-1:0] in_side,
  input  logic [127:0]    gain,
  input  logic [127:0]    offset,
  output logic            out_valid,
  output logic [127:0]    out_data,
  output logic [SIDE-1:0] out_side
);

  localparam int LANES = 16;

  logic [11:0]     product_low [LANES];
  logic [11:0]     product_high [LANES];
  logic [7:0]      offset_first [LANES];
  logic [8:0]      rounded [LANES];
  logic [7:0]      offset_second [LANES];
  logic            valid_first;
  logic            valid_second;
  logic [SIDE-1:0] side_first;
  logic [SIDE-1:0] side_second;

  // partial products, trims taken with the word
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_low[lane] <= in_data[8*lane +: 8] * gain[8*lane +: 4];
      product_high[lane] <= in_data[8*lane +: 8] * gain[8*lane+4 +: 4];
      offset_first[lane] <= offset[8*lane +: 8];
    end
  end

  // sum and round
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      rounded[lane] <= 9'(({product_high[lane], 4'b0000} + {4'b0000, product_low[lane]} + 16'd64) >> 7);
      offset_second[lane] <= offset_first[lane];
    end
  end

  // offset and saturate
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [10:0] sum;
      sum = {2'b00, rounded[lane]} + {{3{offset_second[lane][7]}}, offset_second[lane]};
      if (sum[10]) begin
        out_data[8*lane +: 8] <= 8'h00;
      end else if (sum[9:8] != 2'b00) begin
        out_data[8*lane +: 8] <= 8'hff;
      end else begin
        out_data[8*lane +: 8] <= sum[7:0];
      end
    end
  end

  // valid and sideband
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_first <= 1'b0;
      valid_second <= 1'b0;
      out_valid <= 1'b0;
      side_first <= '0;
      side_second <= '0;
      out_side <= '0;
    end else begin
      valid_first <= in_valid;
      valid_second <= valid_first;
      out_valid <= valid_second;
      side_first <= in_side;
      side_second <= side_first;
      out_side <= side_second;
    end
  end

endmodule
