# clocks
create_clock -name clk_acq -period 13.333 [get_ports clk_acq]
create_clock -name clk_rd -period 20.0 [get_ports clk_rd]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.4 [get_clocks clk_acq]
set_clock_uncertainty -setup 0.6 [get_clocks clk_rd]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_acq clk_rd clk_ring}]

# propagated once the trees are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan_en low selects the functional clock at every pkd_clock_mux root and the data input of every
# scan flop, and scan_clk is not created, so the muxes need neither generated clocks nor clock
# groups
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# no driving cell in the chip's timing view, whose own cells drive the block there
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

# 0.5 ns for the whole design, the SRAM's own limit on its other inputs, in place of the 0.04 ns on
# its address and mask pins that no cell meets, since an SDC sets the limit only design-wide
set_max_transition 0.5 [current_design]

# port budgets count from the mean clock arrival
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
# scan_in and scan_out carry only shift data and have no functional budget, so they are bounded to
# one clk_acq period to stay timed here, and shift mode holds them to the tester's budgets
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 13.333 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# resets
# the asynchronous reset pins are bounded to one clk_acq period and not checked for hold, because
# the reset synchronizers of every domain they reach absorb the release time
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_acq_n rst_rd_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_acq_n rst_rd_n rst_ring_n}]

# crossings between clk_acq and clk_rd
# the Gray-coded level write pointers and segment count into clk_rd, and the clear handshake both
# ways, are bounded to one clk_acq period, which keeps at most one Gray step in flight between the
# asynchronous clocks, and hold is left to the two-stage synchronizers
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_rd]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_rd]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_acq]

# crossings between clk_ring and clk_acq
# the held configuration data with its toggle request and the acknowledge back are bounded to one
# clk_acq period, which covers the data because it is stable for the whole handshake, and hold is
# left to the synchronizers
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_acq]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_ring]

# crossing from clk_ring to clk_rd
# the ring error flag into the readout status word is bounded and left to its synchronizer like
# the other crossings
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_rd]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_rd]
