# clocks
create_clock -name clk_acq -period 13.333 [get_ports clk_acq]
create_clock -name clk_rd -period 20.0 [get_ports clk_rd]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.4 [get_clocks clk_acq]
set_clock_uncertainty -setup 0.6 [get_clocks clk_rd]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_acq clk_rd clk_ring}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan_en low selects the functional clock at every pkd_clock_mux tree root and deselects the scan data
# input of every scan flop. scan_clk is not created in this mode, so each tree carries one clock and
# the muxes need neither generated clocks nor clock groups.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# A timing view for the chip leaves the port drivers out, because the chip's own cells drive the
# block there and would otherwise be counted twice.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM Liberty is typical only, so its own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# the SRAM address and mask pins carry a 0.04 ns limit that no cell meets; they are held to
# 0.5 ns, the limit that the macro's Liberty gives its other inputs, and an SDC can set that
# only for the whole design
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# sample bus and pass-through, west edge
set acq [at_mean_arrival clk_acq]
set_input_delay {*}$acq -max 5.3 [get_ports {smp_data[*] smp_valid smp_trig}]
set_input_delay {*}$acq -min 0.0 [get_ports {smp_data[*] smp_valid smp_trig}]
set_input_delay {*}$acq -max 6.7 [get_ports {pt_in[*]}]
set_input_delay {*}$acq -min 0.0 [get_ports {pt_in[*]}]

# corrected samples and pass-through, east edge
set_output_delay {*}$acq -max 6.0 [get_ports {cor_data[*] cor_valid}]
set_output_delay {*}$acq -min 0.0 [get_ports {cor_data[*] cor_valid}]
set_output_delay {*}$acq -max 6.7 [get_ports {pt_out[*]}]
set_output_delay {*}$acq -min 0.0 [get_ports {pt_out[*]}]

# readout, north edge
set rd [at_mean_arrival clk_rd]
set_input_delay {*}$rd -max 8.0 [get_ports {rd_req_valid rd_req_addr[*]}]
set_input_delay {*}$rd -min 0.0 [get_ports {rd_req_valid rd_req_addr[*]}]
set_output_delay {*}$rd -max 8.0 [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data[*]}]
set_output_delay {*}$rd -min 0.0 [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data[*]}]

# configuration ring, north edge
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 17.5 [get_ports {ring_data_in ring_strobe_in}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_data_in ring_strobe_in}]
set_output_delay {*}$ring -max 17.5 [get_ports {ring_data_out ring_strobe_out}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_data_out ring_strobe_out}]

# scan ports
# scan_in reaches only the scan data inputs, which scan_en low deselects, and scan_out carries
# only shift data, so neither has a functional budget. A bound of one clk_acq period keeps their
# paths timed in this mode; the shift mode holds them to the tester's budgets.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 13.333 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# resets
# the reset pins are asynchronous and released through reset synchronizers in every domain that
# they reach. Their paths are bounded to one clk_acq period, and hold is not checked because the
# synchronizers absorb the release time.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_acq_n rst_rd_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_acq_n rst_rd_n rst_ring_n}]

# crossings between clk_acq and clk_rd
# Gray-coded level write pointers and segment count into clk_rd, and the clear handshake both
# ways. The three clocks are asynchronous, so each path is bounded to one clk_acq period, which
# keeps at most one Gray step in flight, and hold is left to the two-stage synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_rd]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_rd]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_acq]

# crossings between clk_ring and clk_acq
# held configuration data with its toggle request into clk_acq, and the acknowledge back. The
# held data is stable for the whole handshake, so the bound of one clk_acq period covers it, and
# hold is left to the synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_acq]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_ring]

# crossing from clk_ring to clk_rd
# the ring error flag, synchronized into the readout status word; bounded and left to its
# synchronizer like the other crossings
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_rd]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_rd]
