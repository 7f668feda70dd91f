source flow/load.tcl
load_stage 8_scan_stitch

set_routing_layers -signal met1-met4 -clock met3-met4
set_cell_padding

# the chains, lockup latches and scan_en tree settle among the placed cells
global_placement -timing_driven -incremental -density 0.45
global_connect

# Spare cells for a metal-only change: clusters of two inverters, a buffer, a nand, a nor, a mux
# and a reset flop behind one tie cell, in a grid over the band between the fences of the port
# registers and along the north and south strips. The flop is no scan flop, since the chains are
# stitched already, and its clock pin hangs on its domain's root so that the tree gives it a leaf:
# clk_acq in the band, clk_rd in the strips.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [bank_band] band_low band_high
set east_end [[lindex [[$block findRegion east_outputs] getBoundaries] 0] xMax]
set band_west [[lindex [[$block findRegion west_inputs] getBoundaries] 0] xMax]
set band_east [[lindex [[$block findRegion east_outputs] getBoundaries] 0] xMin]
foreach clock {clk_acq clk_rd} {
    foreach term [[[$block findBTerm $clock] getNet] getITerms] {
        if {[string match *__mux2* [[[$term getInst] getMaster] getName]]} {
            set root($clock) [[[$term getInst] findITerm X] getNet]
        }
    }
}
set places {}
set columns 10
set rows 8
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$band_west + ($band_east - $band_west) * (2 * $column + 1) / (2 * $columns)}]
    for {set row 0} {$row < $rows} {incr row} {
        lappend places [list clk_acq $x [expr {$band_low + ($band_high - $band_low) * (2 * $row + 1) / (2 * $rows)}]]
    }
}

# two clusters a bank in the strips, over the bank and near its read capture, because clusters in
# the channels between banks gave their flops clk_rd leaves of their own
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [expr {[$box yMin] > $band_high ? [$core yMax] - round(40 * $dbu) : [$core yMin] + round(40 * $dbu)}]
    foreach quarter {1 3} {
        lappend places [list clk_rd [expr {[$box xMin] + ([$box xMax] - [$box xMin]) * $quarter / 4}] $y]
    }
}
set cells {inv_a inv_2 inv_b inv_2 buf buf_2 nand nand2_2 nor nor2_2 mux mux2_2 flop dfrtp_1}
set index 0
foreach place $places {
    lassign $place clock x y
    set prefix spare_$index
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set members [list $tie]
    foreach {role cell} $cells {
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] ${prefix}_$role]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $root($clock) }
                RESET_B { $iterm connect $high }
                default { $iterm connect $low }
            }
        }
        lappend members $inst
    }
    foreach inst $members {
        $inst setLocation [expr {$x - $x % round(0.46 * $dbu)}] [expr {$y - $y % round(2.72 * $dbu)}]
        $inst setPlacementStatus PLACED
        if {![string match *_flop [$inst getName]]} {
            set_dont_touch [$inst getName]
        }
    }
    incr index
}
global_connect
puts "spare clusters: $index"

# electrical limits and setup at the slow corner, then legal places
estimate_parasitics -placement
repair_design_with_scan_enable 0
repair_timing -setup
detailed_placement
check_placement
global_connect

check_power_grid -net vccd1
check_power_grid -net vssd1
estimate_parasitics -placement
check_constrained $::env(REPORT_DIR)/9_place_detail_unconstrained.txt
report_clocks 9_place_detail
report_design_area > $::env(REPORT_DIR)/9_place_detail_area.txt

# clk_acq registers outside the band or east of the output registers
set outside {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(sdf|sdlclkp)} [[$inst getMaster] getName]]} continue
    if {[clock_domain [$inst findITerm CLK]] ne "clk_acq"} continue
    lassign [$inst getLocation] x y
    if {$y < $band_low || $y > $band_high || $x > $east_end} {
        lappend outside [$inst getName]
    }
}
set report [open $::env(REPORT_DIR)/9_place_detail_acq_outside.txt w]
puts $report "clk_acq registers outside the band: [llength $outside]"
puts $report [join $outside "\n"]
close $report

save_stage 9_place_detail

# congestion, from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_DIR)/9_place_detail_congestion.rpt
