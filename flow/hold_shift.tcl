source flow/load.tcl

# shift mode
load_corners 11_hold $::env(SDC_SHIFT)
set_cell_padding
estimate_parasitics -placement
report_corners 12_hold_shift_before

# setup first with a 1 ns margin, for the reset bypass paths that only shift mode times and that
# routing and the later repairs lengthen
repair_timing -setup -setup_margin 1.0 -skip_buffer_removal {*}$::shift_setup_options
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 8
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_corners 12_hold_shift
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $::env(REPORT_DIR)/12_hold_shift_ends_ff.txt
save_stage 12_hold_shift
