// pkd_readout as it is, with its capture clocks and registers and the access flags brought out for
// the proof
module readout_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [15:0]  rd_req_addr,
  output logic         rd_rsp_valid,
  output logic [31:0]  rd_rsp_data,
  output logic [7:0]   bank_read_enable,
  output logic [8:0]   bank_read_row,
  input  logic [255:0] bank_read_data,
  output logic [4:0]   table_entry,
  output logic [1:0]   table_word,
  input  logic [31:0]  table_data,
  input  logic [191:0] level_count,
  input  logic [23:0]  drop_count,
  input  logic [5:0]   segment_count,
  input  logic [7:0]   ignored_count,
  input  logic [12:0]  flags,
  input  logic         ring_error,
  output logic         north_clock,
  output logic         south_clock,
  output logic [31:0]  north_capture,
  output logic [31:0]  south_capture,
  output logic         access_valid,
  output logic         access_bank,
  output logic [2:0]   access_select
);

  pkd_readout u_readout (.*);

  assign north_clock = u_readout.north_clock;
  assign south_clock = u_readout.south_clock;
  assign north_capture = u_readout.north_capture;
  assign south_capture = u_readout.south_capture;
  assign access_valid = u_readout.access_valid;
  assign access_bank = u_readout.access_bank;
  assign access_select = u_readout.access_select;

endmodule
