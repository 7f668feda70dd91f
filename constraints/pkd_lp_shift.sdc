# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# propagated once the trees are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan_en high selects scan_clk at all three pkd_clock_mux roots and the scan input of every scan
# flop, and the functional clocks are not created, so every register is timed on scan_clk alone
# through trees of different insertion delay, and the muxes need neither generated clocks nor
# clock groups
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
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

# scan chains
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# functional inputs
set inputs [get_ports {smp_data[*] smp_valid smp_trig pt_in[*] rd_req_valid rd_req_addr[*] ring_data_in ring_strobe_in}]
set_input_delay {*}$scan -max 10.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs

# functional outputs
set outputs [get_ports {cor_data[*] cor_valid pt_out[*] rd_req_ready rd_rsp_valid rd_rsp_data[*] ring_data_out ring_strobe_out}]
set_output_delay {*}$scan -max 10.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs

# resets
# the reset pins reach their registers through the synchronizers' bypass in this mode and keep the
# functional bound of one clk_acq period, with no hold check because the tester holds them released
# while scan_clk runs
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_acq_n rst_rd_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_acq_n rst_rd_n rst_ring_n}]
