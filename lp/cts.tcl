source flow/load.tcl

# corners, all sharing the typical SRAM view
define_corners ss tt ff
foreach {corner library} [list ss $::env(LIB_SLOW) tt $::env(LIB_TYPICAL) ff $::env(LIB_FAST)] {
    read_liberty -corner $corner $library
    read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(BUILD_DIR)/9_place_detail.odb
read_sdc $::env(SDC_FUNC)
set_kit_rc
set_routing_layers -signal met1-met4 -clock met3-met4
set_cell_padding

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# a new cell inside a fence joins the fence's group, because the legalizer would otherwise move it
# out of the fence and away from its registers
proc place_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $inst
                return
            }
        }
    }
}

# a suffix, since a netlist can't give a net and its driver one name
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    $net setSigType CLOCK
    return $net
}

proc output_term {inst} {
    lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0
}

source lp/cts_leaves.tcl
source lp/cts_trunk.tcl
source lp/cts_trees.tcl
source flow/cts_scan_feed.tcl

# Leaf buffers are sized up where an edge at a sink passes 0.125 ns at tt on placement estimates.
# Routing added about 20 ps at the one leaf of the first layout that did so (0.129 against
# 0.148 ns), past the 140 ps that the trees keep at tt.
estimate_parasitics -placement
set sized 0
foreach clock {clk_acq clk_rd clk_ring} {
    foreach leaf $leaves($clock) {
        if {![regexp {__clkbuf_([0-9]+)$} [[$leaf getMaster] getName] -> size] || $size >= 16} continue
        set worst 0.0
        foreach term [[[$leaf findITerm X] getNet] getITerms] {
            if {![$term isInputSignal]} continue
            set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
            sta::with_output_to_variable text [list report_slews -scene tt -digits 4 $pin]
            if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} {
                error "no slew at tt at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $rise, $fall)}]
        }
        if {$worst > 0.125} {
            $leaf swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_[expr {2 * $size}]]
            puts [format "%s sized up to clkbuf_%d, %.3f ns at tt" [$leaf getName] [expr {2 * $size}] $worst]
            incr sized
        }
    }
}
puts "leaf buffers sized up: $sized"

# every clock cell is kept as built here and in the later stages, because repair would size them,
# clock gates included, and undo the match of the trees
set kept 0
foreach inst [$block getInsts] {
    set output [output_term $inst]
    if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set_dont_touch [$inst getName]
        incr kept
    }
}
puts "clock cells kept: $kept"

# port budgets now count from the mean arrival of the built trees
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# lockup latches that open last
# A dlxtn opens on the clock's fall, which reaches the leaves about 0.2 ns after the rise at ss
# because the root mux falls slower than it rises. A lockup latch whose fall would come after every
# rising arrival of its domain hangs from the input of its leaf driver instead, a stage earlier.
foreach pin [get_pins -quiet scan_lockup_*/GATE_N] {
    sta::with_output_to_variable text [list report_arrival -scene ss -digits 4 $pin]
    if {![regexp {\((\S+) v\) r \S+ f \S+:(\S+)} $text -> clock fall]} {
        error "no falling arrival at [get_full_name $pin]"
    }
    set opening [expr {$fall - [get_property [get_clocks $clock] period] / 2.0}]
    set latest 0
    foreach register [all_registers -clock_pins -clock $clock] {
        sta::with_output_to_variable text [list report_arrival -scene ss -digits 4 $register]
        if {[regexp {\(\S+ \^\) r \S+:(\S+)} $text -> rise] && [string is double -strict $rise]} {
            set latest [expr {max($latest, $rise)}]
        }
    }
    puts [format "%s opens at %.3f ns, latest %s register at %.3f ns" [get_full_name $pin] $opening $clock $latest]
    if {$opening <= $latest} continue
    set gate [$block findITerm [get_full_name $pin]]
    set driver [[[$gate getNet] getFirstOutput] getInst]
    set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    $gate disconnect
    $gate connect [$input getNet]
    puts "[get_full_name $pin] moved from [$driver getName] to [[$input getNet] getName]"
}

# each gate copy adds a load to its enable and test enable, so their nets are buffered again
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
save_stage 10_cts

source flow/cts_reports.tcl
