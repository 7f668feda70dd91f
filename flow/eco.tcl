source flow/load.tcl

# one mode a session, on the routed database with its parasitics at ss, tt and ff
set previous $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
load_corners $previous [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $::env(ECO_MODE)]
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/${previous}_$corner.spef
}
report_corners ${stage}_before
set_cell_padding

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 8

# slews and loads are repaired after hold, because a small hold buffer can end up driving a port or
# a long net, with a 20% margin for the sign-off's parasitics, which read one SRAM data pin at
# 0.522 ns against 0.5
repair_design_with_scan_enable [dict get {func 0 shift 1} $::env(ECO_MODE)] -slew_margin 20 -cap_margin 20

# The lower levels of the port trees are held from every repair, so where the build's settings give
# a slew ceiling, a held buffer whose net passes it is sized up here, with scan_en free of its case
# analysis, which would leave its nets without a slew.
if {$::port_tree_slew_ceiling ne ""} {
    unset_case_analysis [get_ports scan_en]
    set sizes {buf_4 buf_6 buf_8 buf_12 buf_16}
    set upsized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![$inst isDoNotTouch] || ![regexp {^(scan_en|rst_acq_n|rst_rd_n|rst_ring_n)_buffer_} $name]} continue
        set pin [get_pins $name/X]
        while {[get_property $pin slew_max] > $::port_tree_slew_ceiling} {
            regexp {__(buf_[0-9]+)$} [[$inst getMaster] getName] -> size
            set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
            if {$next eq "" || [lsearch -exact $sizes $size] < 0} break
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$next]
            $inst setDoNotTouch 1
            lappend upsized $name
        }
    }
    set_case_analysis [dict get {func 0 shift 1} $::env(ECO_MODE)] [get_ports scan_en]
    puts "held port-tree buffers sized up: [llength [lsort -unique $upsized]] ([lsort -unique $upsized])"
}

# Cells that the repair left alone are locked while the new ones are legalized. Otherwise
# registers and clock cells move, their clock nets are routed again, and the matched trees shift.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# only the nets of added, resized or moved cells are routed again
set changed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [$master getName]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr changed
        }
    }
}
puts "nets routed again: $changed"
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORT_DIR)/${stage}_drc.rpt
check_antennas -report_file $::env(REPORT_DIR)/${stage}_antenna.txt

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# saved before any extraction, which would drop the router's patches
save_stage $stage
write_verilog $::env(BUILD_DIR)/$stage.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(BUILD_DIR)/${stage}_power.v
report_design_area > $::env(REPORT_DIR)/${stage}_area.txt
