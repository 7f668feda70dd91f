module pkd_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_en,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // pin drives the domain directly in shift, so that the flops are controllable
  assign rst_n = scan_en ? rst_pin_n : second_stage;

endmodule
