// Eight short chains in the form of a layout netlist. The lockup latch of chain 0 is opened by
// the clk_acq tree that it feeds, not by the clk_rd tree of the flop before it, so in shift it is
// open while that flop's new value arrives, and the clk_acq flop after it takes the new value too.
module pkd_top (clk_acq, clk_rd, clk_ring, rst_acq_n, rst_rd_n, rst_ring_n, smp_data, smp_valid, smp_trig,
    pt_in, cor_data, cor_valid, pt_out, rd_req_valid, rd_req_ready, rd_req_addr, rd_rsp_valid, rd_rsp_data,
    ring_data_in, ring_strobe_in, ring_data_out, ring_strobe_out, scan_clk, scan_en, scan_in, scan_out);
 input clk_acq;
 input clk_rd;
 input clk_ring;
 input rst_acq_n;
 input rst_rd_n;
 input rst_ring_n;
 input [127:0] smp_data;
 input smp_valid;
 input smp_trig;
 input [135:0] pt_in;
 output [127:0] cor_data;
 output cor_valid;
 output [135:0] pt_out;
 input rd_req_valid;
 output rd_req_ready;
 input [15:0] rd_req_addr;
 output rd_rsp_valid;
 output [31:0] rd_rsp_data;
 input ring_data_in;
 input ring_strobe_in;
 output ring_data_out;
 output ring_strobe_out;
 input scan_clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire acq_clock;
 wire rd_clock;
 wire ring_clock;
 wire [23:0] q;
 wire lockup_0;
 wire lockup_7;

 assign cor_data = 128'b0;
 assign cor_valid = 1'b0;
 assign pt_out = 136'b0;
 assign rd_req_ready = 1'b0;
 assign rd_rsp_valid = 1'b0;
 assign rd_rsp_data = 32'b0;
 assign ring_data_out = 1'b0;
 assign ring_strobe_out = 1'b0;

 sky130_fd_sc_hd__mux2_4 \u_acq_clock_mux.u_mux  (.A0(clk_acq), .A1(scan_clk), .S(scan_en), .X(acq_clock));
 sky130_fd_sc_hd__mux2_4 \u_rd_clock_mux.u_mux  (.A0(clk_rd), .A1(scan_clk), .S(scan_en), .X(rd_clock));
 sky130_fd_sc_hd__mux2_4 \u_ring_clock_mux.u_mux  (.A0(clk_ring), .A1(scan_clk), .S(scan_en), .X(ring_clock));

 sky130_fd_sc_hd__sdfxtp_1 flop_0 (.CLK(rd_clock), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .Q(q[0]));
 sky130_fd_sc_hd__dlxtn_1 scan_lockup_0_0 (.D(q[0]), .GATE_N(acq_clock), .Q(lockup_0));
 sky130_fd_sc_hd__sdfxtp_1 flop_1 (.CLK(acq_clock), .D(1'b0), .SCD(lockup_0), .SCE(scan_en), .Q(q[1]));
 sky130_fd_sc_hd__sdfxtp_1 flop_2 (.CLK(acq_clock), .D(1'b0), .SCD(q[1]), .SCE(scan_en), .Q(q[2]));
 sky130_fd_sc_hd__sdfxtp_1 flop_3 (.CLK(acq_clock), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .Q(q[3]));
 sky130_fd_sc_hd__sdfxtp_1 flop_4 (.CLK(acq_clock), .D(1'b0), .SCD(q[3]), .SCE(scan_en), .Q(q[4]));
 sky130_fd_sc_hd__sdfxtp_1 flop_5 (.CLK(acq_clock), .D(1'b0), .SCD(q[4]), .SCE(scan_en), .Q(q[5]));
 sky130_fd_sc_hd__sdfxtp_1 flop_6 (.CLK(acq_clock), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .Q(q[6]));
 sky130_fd_sc_hd__sdfxtp_1 flop_7 (.CLK(acq_clock), .D(1'b0), .SCD(q[6]), .SCE(scan_en), .Q(q[7]));
 sky130_fd_sc_hd__sdfxtp_1 flop_8 (.CLK(acq_clock), .D(1'b0), .SCD(q[7]), .SCE(scan_en), .Q(q[8]));
 sky130_fd_sc_hd__sdfxtp_1 flop_9 (.CLK(acq_clock), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .Q(q[9]));
 sky130_fd_sc_hd__sdfxtp_1 flop_10 (.CLK(acq_clock), .D(1'b0), .SCD(q[9]), .SCE(scan_en), .Q(q[10]));
 sky130_fd_sc_hd__sdfxtp_1 flop_11 (.CLK(acq_clock), .D(1'b0), .SCD(q[10]), .SCE(scan_en), .Q(q[11]));
 sky130_fd_sc_hd__sdfxtp_1 flop_12 (.CLK(acq_clock), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .Q(q[12]));
 sky130_fd_sc_hd__sdfxtp_1 flop_13 (.CLK(acq_clock), .D(1'b0), .SCD(q[12]), .SCE(scan_en), .Q(q[13]));
 sky130_fd_sc_hd__sdfxtp_1 flop_14 (.CLK(acq_clock), .D(1'b0), .SCD(q[13]), .SCE(scan_en), .Q(q[14]));
 sky130_fd_sc_hd__sdfxtp_1 flop_15 (.CLK(acq_clock), .D(1'b0), .SCD(scan_in[5]), .SCE(scan_en), .Q(q[15]));
 sky130_fd_sc_hd__sdfxtp_1 flop_16 (.CLK(acq_clock), .D(1'b0), .SCD(q[15]), .SCE(scan_en), .Q(q[16]));
 sky130_fd_sc_hd__sdfxtp_1 flop_17 (.CLK(acq_clock), .D(1'b0), .SCD(q[16]), .SCE(scan_en), .Q(q[17]));
 sky130_fd_sc_hd__sdfxtp_1 flop_18 (.CLK(acq_clock), .D(1'b0), .SCD(scan_in[6]), .SCE(scan_en), .Q(q[18]));
 sky130_fd_sc_hd__sdfxtp_1 flop_19 (.CLK(acq_clock), .D(1'b0), .SCD(q[18]), .SCE(scan_en), .Q(q[19]));
 sky130_fd_sc_hd__sdfxtp_1 flop_20 (.CLK(acq_clock), .D(1'b0), .SCD(q[19]), .SCE(scan_en), .Q(q[20]));
 sky130_fd_sc_hd__sdfxtp_1 flop_21 (.CLK(acq_clock), .D(1'b0), .SCD(scan_in[7]), .SCE(scan_en), .Q(q[21]));
 sky130_fd_sc_hd__sdfxtp_1 flop_22 (.CLK(acq_clock), .D(1'b0), .SCD(q[21]), .SCE(scan_en), .Q(q[22]));
 sky130_fd_sc_hd__dlxtn_1 scan_lockup_7_0 (.D(q[22]), .GATE_N(acq_clock), .Q(lockup_7));
 sky130_fd_sc_hd__sdfxtp_1 flop_23 (.CLK(ring_clock), .D(1'b0), .SCD(lockup_7), .SCE(scan_en), .Q(q[23]));

 assign scan_out = {q[23], q[20], q[17], q[14], q[11], q[8], q[5], q[2]};
endmodule
