module pkd_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // read port
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [15:0]  rd_req_addr,
  output logic         rd_rsp_valid,
  output logic [31:0]  rd_rsp_data,

  // bank read ports, banks 0 to 3 in the north row
  output logic [7:0]   bank_read_enable,
  output logic [8:0]   bank_read_row,
  input  logic [255:0] bank_read_data,

  // segment table
  output logic [4:0]   table_entry,
  output logic [1:0]   table_word,
  input  logic [31:0]  table_data,

  // copies of the published counts
  input  logic [191:0] level_count,
  input  logic [23:0]  drop_count,
  input  logic [5:0]   segment_count,
  input  logic [7:0]   ignored_count,
  input  logic [10:0]  flags,
  input  logic         ring_error
);

  logic        request_valid;
  logic [15:0] request_address;
  logic        request_bank;
  logic        access_valid;
  logic        access_bank;
  logic [2:0]  access_select;
  logic        access_register;
  logic        access_table;
  logic [6:0]  table_offset;
  logic [31:0] register_word;
  logic        capture_valid;
  logic [1:0]  capture_source;
  logic [31:0] north_capture;
  logic [31:0] south_capture;
  logic [31:0] register_capture;
  logic        north_clock;
  logic        south_clock;
  logic        register_clock;
  logic        response_clock;

  localparam logic [1:0] SOURCE_NORTH = 2'd0;
  localparam logic [1:0] SOURCE_SOUTH = 2'd1;
  localparam logic [1:0] SOURCE_REGISTER = 2'd2;

  // request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      rd_req_ready <= 1'b1;
      request_valid <= rd_req_valid && rd_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= rd_req_addr;
  end

  // bank read ports
  assign request_bank = request_address[15:12] == 4'h0;
  assign bank_read_row = request_address[11:3];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_read_enable[bank] = request_valid && request_bank && (request_address[2:0] == 3'(bank));
  end

  // access, while the banks read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= request_bank;
    access_select <= request_address[2:0];
    access_table <= (request_address[15:7] == 9'h020) && (request_address[6:0] < 7'd96);
    access_register <= request_address[15:3] == 13'h020c;
    table_offset <= request_address[6:0];
  end

  // registers
  assign table_entry = 5'(table_offset / 7'd3);
  assign table_word = 2'(table_offset % 7'd3);

  // An entry at or above the segment count may be written at this moment, so
  // it reads zero and no changing bit reaches the capture register.
  always_comb begin
    register_word = '0;
    if (access_table) begin
      if ({1'b0, table_entry} < segment_count) begin
        register_word = table_data;
      end
    end else if (access_register) begin
      case (access_select)
        3'd6: register_word = {ignored_count, 6'b0, flags[10:4], ring_error, flags[3:0], segment_count};
        3'd7: register_word = {8'b0, drop_count};
        default: register_word = level_count[32*access_select +: 32];
      endcase
    end
  end

  // capture
  pkd_clock_gate u_north_gate (
    .clk_in      (clk),
    .enable      (access_valid && access_bank && !access_select[2]),
    .test_enable (scan_en),
    .clk_out     (north_clock)
  );

  pkd_clock_gate u_south_gate (
    .clk_in      (clk),
    .enable      (access_valid && access_bank && access_select[2]),
    .test_enable (scan_en),
    .clk_out     (south_clock)
  );

  pkd_clock_gate u_register_gate (
    .clk_in      (clk),
    .enable      (access_valid && !access_bank),
    .test_enable (scan_en),
    .clk_out     (register_clock)
  );

  always_ff @(posedge north_clock) begin
    north_capture <= bank_read_data[32*access_select[1:0] +: 32];
  end

  always_ff @(posedge south_clock) begin
    south_capture <= bank_read_data[128 + 32*access_select[1:0] +: 32];
  end

  always_ff @(posedge register_clock) begin
    register_capture <= register_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_source <= SOURCE_NORTH;
    end else begin
      capture_valid <= access_valid;
      if (!access_bank) begin
        capture_source <= SOURCE_REGISTER;
      end else if (access_select[2]) begin
        capture_source <= SOURCE_SOUTH;
      end else begin
        capture_source <= SOURCE_NORTH;
      end
    end
  end

  // response
  pkd_clock_gate u_response_gate (
    .clk_in      (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .clk_out     (response_clock)
  );

  always_ff @(posedge response_clock) begin
    case (capture_source)
      SOURCE_NORTH: rd_rsp_data <= north_capture;
      SOURCE_SOUTH: rd_rsp_data <= south_capture;
      default: rd_rsp_data <= register_capture;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_rsp_valid <= 1'b0;
    end else begin
      rd_rsp_valid <= capture_valid;
    end
  end

endmodule
