source flow/load.tcl
load_corners 12_hold_shift $::env(SDC_FUNC)
set_cell_padding

# signals on met1 to met4, met5 left to the grid
set_routing_layers -signal met1-met4 -clock met3-met4

# more of the lower layers held back, because pins and rails crowd them and the detailed router
# then needs less time
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The pass-through and corrected-sample buses cross the band from the west registers to the east
# ones, 264 bits that switch in about a quarter of the cycles, and took 11.5 mW of 1.1's power at the
# workload, most of it in the switching of their long wires. Their nets, repeaters included, keep
# twice the spacing on met3 and met4 to cut the coupling to their neighbours.
create_ndr -name transport -spacing {met3:met4 *2}
set block [ord::get_db_block]
set transport [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(pt_west|cor_data_transport|u_correct\.out_data)\\?\[} [$inst getName]]} continue
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $transport [$net getName]]} continue
            dict set transport [$net getName] 1
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {__(buf|inv|clkbuf|clkinv)_} [[$load getMaster] getName]]} continue
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
}
foreach net [dict keys $transport] {
    assign_ndr -ndr transport -net $net
}
puts "transport nets: [dict size $transport]"

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $::env(REPORT_DIR)/13_route_global_congestion.rpt
estimate_parasitics -global_routing
report_corners 13_route_global_first

# repairs on global-route parasitics, with the routes of changed nets redone
global_route -start_incremental
repair_design_with_scan_enable 0

# no buffer removal, since the shift-mode hold buffers look idle in functional mode
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 8
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/13_route_global_incremental.rpt

# the SRAM pins carry antenna gate area in their run-time LEF, so their nets get diodes too
repair_antennas -iterations 5 -ratio_margin 30
check_placement
global_connect

estimate_parasitics -global_routing
report_corners 13_route_global
report_clocks 13_route_global
check_constrained $::env(REPORT_DIR)/13_route_global_unconstrained.txt

save_stage 13_route_global
