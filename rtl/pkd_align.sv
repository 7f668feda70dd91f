module pkd_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   phase,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_env,
  input  logic         in_start,
  input  logic         in_close,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_start,
  output logic         out_close
);

  logic [127:0] held_data;
  logic         held;
  logic         held_start;
  logic         close_pending;
  logic         take;
  logic         closing;
  logic [247:0] lanes;
  logic [239:0] shift_one;
  logic [223:0] shift_two;
  logic [191:0] shift_four;
  logic [127:0] shift_eight;

  assign take = in_valid && in_env;

  // a close on a word that is itself taken is served one cycle later, after that word
  assign closing = close_pending || (in_close && !take);

  // funnel shifter, held word in lanes 0 to 15
  assign lanes = {in_data[119:0], held_data};
  assign shift_one = phase[0] ? lanes[247:8] : lanes[239:0];
  assign shift_two = phase[1] ? shift_one[239:16] : shift_one[223:0];
  assign shift_four = phase[2] ? shift_two[223:32] : shift_two[191:0];
  assign shift_eight = phase[3] ? shift_four[191:64] : shift_four[127:0];

  // held raw word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_start <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      close_pending <= in_close && take;
      if (closing) begin
        held <= 1'b0;
        held_start <= 1'b0;
      end else if (take) begin
        held <= 1'b1;
        held_start <= in_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !closing) begin
      held_data <= in_data;
    end
  end

  // aligned word out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_close <= 1'b0;
    end else if (closing) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_close <= 1'b1;
    end else if (phase == 4'd0) begin
      out_valid <= take;
      out_start <= take && in_start;
      out_close <= 1'b0;
    end else begin
      out_valid <= take && held;
      out_start <= take && held && held_start;
      out_close <= 1'b0;
    end
  end

  // with phase 0 an aligned word is the raw word itself, so it leaves when it is taken
  always_ff @(posedge clk) begin
    out_data <= (phase == 4'd0) ? in_data : shift_eight;
  end

  // a stop is never followed at once by another envelope word
  assert property (@(posedge clk) !(close_pending && take));

endmodule
