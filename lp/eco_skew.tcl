source flow/load.tcl

# routed database with its ss parasitics, no derates
set previous $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD_DIR)/$previous.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_kit_rc
set_routing_layers -signal met1-met4 -clock met3-met4
read_spef $::env(BUILD_DIR)/${previous}_ss.spef
set_propagated_clock [all_clocks]
unset_timing_derate
set_cell_padding

set block [ord::get_db_block]
set db [ord::get_db]

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
}

proc output_term {inst} {
    lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0
}

# rising arrivals at every register, latch and macro clock pin below a clock net
proc arrivals_below {net} {
    set arrivals {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set output [output_term [$term getInst]]
                if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                    lappend next [$output getNet]
                } else {
                    set pin [get_pins [$term getName]]
                    if {[dict exists $::sinks [get_full_name $pin]]} {
                        lappend arrivals [get_property $pin arrival_max_rise]
                    }
                }
            }
        }
        set nets $next
    }
    return $arrivals
}

proc half_arrivals {half} {
    arrivals_below [$::block findNet clk_acq_trunk_${half}_clock]
}

proc report_halves {label} {
    foreach half {west east} {
        set arrivals [half_arrivals $half]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        dict set spans $half [list $low $high]
        puts [format "%s: clk_acq %s half, %d sinks from %.3f to %.3f ns" $label $half [llength $arrivals] $low $high]
    }
    lassign [dict get $spans west] west_low west_high
    lassign [dict get $spans east] east_low east_high
    puts [format "%s: clk_acq spread %.3f ns" $label [expr {max($west_high, $east_high) - min($west_low, $east_low)}]]
}

report_halves before

# cells and their places before the change; every edit falls inside the incremental route
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

# Tap trees matched again on extracted wires. The clock-tree stage matches them on placement
# estimates and a global route, and on extracted wires the west half's trees come 0.15 to 0.2 ns
# early while some padded trees overshoot. A clkbuf_16 ahead of the west half's inverter shifted
# that half by 0.33 ns, twice what was needed, so each tree is matched on its own: match pads come
# out of late trees and go into early ones, and no tree is padded past the latest.
proc tree_mean {tap} {
    set arrivals [arrivals_below [[output_term $tap] getNet]]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# the match pad right after a tap, or none; pad0 drives the tree and stays
proc match_pad {tap} {
    foreach term [[[output_term $tap] getNet] getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [regexp {_(pad[1-9][0-9]*|eco[0-9]+)$} [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

proc remove_pad {pad} {
    unset_dont_touch [$pad getName]
    set input [[$pad findITerm A] getNet]
    set output [[output_term $pad] getNet]
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
            set load [[$term getInst] getName]
            unset_dont_touch $load
            $term disconnect
            $term connect $input
            set_dont_touch $load
        }
    }
    set ::new_cells [lsearch -all -inline -not -exact $::new_cells $pad]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    lappend ::touched [$input getName]
    incr ::removed
}

proc add_pad {tap step {name ""}} {
    if {$name eq ""} {
        set name [$tap getName]_eco$step
    }
    # the clock cells are kept as built, so the keep is lifted for the insertion alone
    unset_dont_touch [$tap getName]
    set pad [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[[output_term $tap] getNet] getName] \
        -buffer_name $name -net_name $name -location [lmap value [$tap getLocation] { expr {$value / double($::dbu)} }]]
    set pad [$::block findInst [get_full_name $pad]]
    set_dont_touch [$tap getName]
    lassign [$tap getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    # a cell inside a fence joins its group, or the legalizer moves it out of the fence
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [$::block findGroup [$region getName]] addInst $pad
            }
        }
    }
    [[$pad findITerm X] getNet] setSigType CLOCK
    lappend ::new_cells $pad
    return $pad
}

set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach half {west east} {
    foreach term [[$block findNet clk_acq_trunk_${half}_clock] getITerms] {
        set output [output_term [$term getInst]]
        if {[$term isInputSignal] && $output ne "" && [$output getNet] ne "NULL"} {
            lappend taps [$term getInst]
        }
    }
}
set new_cells {}
set touched {}
set removed 0
set means [lmap tap $taps { tree_mean $tap }]
puts "tap trees: [lmap mean $means { format %.3f $mean }]"

# late trees lose match pads down to the median
set median [lindex [lsort -real $means] [expr {[llength $means] / 2}]]
foreach tap $taps {
    while {[tree_mean $tap] - $median > 0.1 && [match_pad $tap] ne ""} {
        remove_pad [match_pad $tap]
    }
}
set means [lmap tap $taps { tree_mean $tap }]
set target [tcl::mathfunc::max {*}$means]
puts [format "match pads taken out: %d, target %.3f ns" $removed $target]

# early trees gain pads up to the latest, the last one sized, and taken out again if no size
# leaves the tree closer without passing the latest
foreach tap $taps {
    set step 0
    while {$step < 4 && $target - [tree_mean $tap] > 0.1} {
        set short [expr {$target - [tree_mean $tap]}]
        set pad [add_pad $tap $step]
        incr step
        set best [list $short none]
        foreach size {16 8 4 2 1} {
            $pad swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
            set mean [tree_mean $tap]
            set miss [expr {abs($target - $mean)}]
            if {$mean < $target + 0.02 && $miss < [lindex $best 0]} {
                set best [list $miss sky130_fd_sc_hd__clkbuf_$size]
            }
        }
        if {[lindex $best 1] eq "none"} {
            remove_pad $pad
            incr removed -1
            break
        }
        $pad swapMaster [$db findMaster [lindex $best 1]]
    }
}
foreach pad $new_cells {
    set_dont_touch [$pad getName]
}
set means [lmap tap $taps { tree_mean $tap }]
puts "tap trees matched: [lmap mean $means { format %.3f $mean }]"
puts "tap tree pads added: [llength $new_cells]"

# scan_clk feed matched again
# The tap match moves the clk_acq trees after the clock-tree stage matched the scan_clk feeds, so in
# shift the other two trees get pads after the feed root again, until each tree's mean arrival is
# within half a pad of the latest. The pads are shift-only clock cells and stay as built.
set roots [dict create]
foreach {clock mux} {clk_acq u_acq_clock_mux.u_mux clk_rd u_rd_clock_mux.u_mux clk_ring u_ring_clock_mux.u_mux} {
    dict set roots $clock [[[$block findInst $mux] findITerm X] getNet]
}
proc shift_mean {clock} {
    set arrivals [arrivals_below [dict get $::roots $clock]]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
unset_timing_derate
set shift_means [dict create]
foreach clock {clk_acq clk_rd clk_ring} {
    dict set shift_means $clock [shift_mean $clock]
}
set shift_target [tcl::mathfunc::max {*}[dict values $shift_means]]
puts "scan_clk arrival by tree: [lmap {clock mean} $shift_means { format %.3f $mean }]"
foreach clock {clk_acq clk_rd clk_ring} {
    set head [$block findInst scan_clk_feed_$clock]
    set step 0
    while {$step < 4 && $shift_target - [shift_mean $clock] > 0.1} {
        set short [expr {$shift_target - [shift_mean $clock]}]
        set input [$head findITerm A]
        set net [$input getNet]
        unset_dont_touch [$head getName]
        unset_dont_touch [$net getName]
        set name scan_clk_feed_${clock}_eco$step
        set pad [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] $name]
        lassign [$head getLocation] x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        [$pad findITerm X] connect $output
        $input disconnect
        $input connect $output
        set_dont_touch [$head getName]
        set_dont_touch [$net getName]
        set_dont_touch [$output getName]
        lappend touched [$net getName]
        lappend new_cells $pad
        incr step

        set best [list $short none]
        foreach size {16 8 4 2 1} {
            $pad swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
            set mean [shift_mean $clock]
            # A pad may pass the latest tree by up to 0.1 ns, half a pad. On the revision's trees the
            # clk_rd tree was 0.165 ns early in shift, no size came within 0.02 ns, and the sign-off
            # read 0.601 ns of scan_clk skew against the 0.6 ns goal.
            if {$mean < $shift_target + 0.1 && abs($shift_target - $mean) < [lindex $best 0]} {
                set best [list [expr {abs($shift_target - $mean)}] sky130_fd_sc_hd__clkbuf_$size]
            }
        }
        if {[lindex $best 1] eq "none"} {
            # the pad is taken back, so the cells and nets that were just held are freed first
            unset_dont_touch [$head getName]
            unset_dont_touch [$net getName]
            unset_dont_touch [$output getName]
            $input disconnect
            $input connect $net
            set new_cells [lsearch -all -inline -not -exact $new_cells $pad]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
            set_dont_touch [$head getName]
            set_dont_touch [$net getName]
            break
        }
        $pad swapMaster [$db findMaster [lindex $best 1]]
        set_dont_touch [$pad getName]
    }
}
puts "scan_clk arrival by tree matched: [lmap clock {clk_acq clk_rd clk_ring} { format %.3f [shift_mean $clock] }]"

# shift spread
# With the trees matched, the widest spread of register clock arrivals in shift runs from the
# earliest register of any tree to the latest, and a lockup latch counts by the clock's fall. Builds
# that set shift_spread_leaves pad each leaf whose registers all come over 0.25 ns before the mean
# of every register, as the spare flops' own leaves do, or over 0.4 ns before the latest, which
# leaves 0.2 ns of the 0.6 ns skew goal for the sign-off's own extraction (it read the south strip's
# capture registers 0.11 ns later than this stage's extraction), and hang a lockup latch
# that opens after every register from the input of its leaf driver, a stage earlier.
if {[info exists ::shift_spread_leaves] && $::shift_spread_leaves} {
    set half_period [expr {[get_property [get_clocks scan_clk] period] / 2.0}]
    proc register_rises {} {
        set rises {}
        foreach pin [all_registers -clock_pins] {
            if {[string match */GATE_N [get_full_name $pin]]} continue
            if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set rise [get_property $pin arrival_max_rise]
            if {[string is double -strict $rise]} {
                lappend rises $rise
            }
        }
        return $rises
    }
    set rises [register_rises]
    set mean_rise [expr {[tcl::mathop::+ {*}$rises] / [llength $rises]}]
    set latest_rise [tcl::mathfunc::max {*}$rises]
    puts [format "shift registers: %d, earliest %.3f, mean %.3f, latest %.3f ns" [llength $rises] \
        [tcl::mathfunc::min {*}$rises] $mean_rise [tcl::mathfunc::max {*}$rises]]

    set leaf_pads 0
    set spread_index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {![llength $loads]} continue
        # a macro clock pin counts in the domain's skew too, in builds that set shift_spread_macros
        set macro_loads [llength [lmap term $loads { expr {[[[$term getInst] getMaster] isBlock] ? $term : [continue]} }]]
        if {$macro_loads && !([info exists ::shift_spread_macros] && $::shift_spread_macros)} continue
        set pins [lmap term $loads { get_pins [$term getName] }]
        if {[llength [lmap pin $pins { expr {[dict exists $sinks [get_full_name $pin]] ? [continue] : $pin} }]]} continue
        if {[llength [lsearch -all -glob [lmap pin $pins { get_full_name $pin }] */GATE_N]]} continue
        set driver [[$net getFirstOutput] getInst]
        set leaf_rises [lmap pin $pins { get_property $pin arrival_max_rise }]
        if {[tcl::mathfunc::max {*}$leaf_rises] >= max($mean_rise - 0.25, $latest_rise - 0.4)} continue
        # a name of its own, since a leaf driver's name can hold brackets
        set pad [add_pad $driver spread shift_spread_pad[incr spread_index]]
        set best [list 1e9 none]
        foreach size {16 8 4 2 1} {
            $pad swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
            set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
            set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
            set miss [expr {abs($mean_rise - $latest)}]
            # 0.2 ns at ss comes to about 0.13 ns at tt, inside the 150 ps clock slew limit
            if {$latest < $mean_rise + 0.05 && $slew <= 0.2 && $miss < [lindex $best 0]} {
                set best [list $miss sky130_fd_sc_hd__clkbuf_$size]
            }
        }
        if {[lindex $best 1] eq "none"} {
            remove_pad $pad
            incr removed -1
            continue
        }
        $pad swapMaster [$db findMaster [lindex $best 1]]
        set_dont_touch [$pad getName]
        incr leaf_pads
        puts [format "%s padded by %s" [$driver getName] [lindex $best 1]]
    }
    puts "early leaves padded: $leaf_pads"

    set latest_rise [tcl::mathfunc::max {*}[register_rises]]
    foreach pin [get_pins -quiet scan_lockup_*/GATE_N] {
        set opening [expr {[get_property $pin arrival_max_fall] - $half_period}]
        puts [format "%s opens at %.3f ns, latest register at %.3f ns" [get_full_name $pin] $opening $latest_rise]
        if {$opening <= $latest_rise} continue
        set gate [$block findITerm [get_full_name $pin]]
        set driver [[[$gate getNet] getFirstOutput] getInst]
        set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        lappend touched [[$gate getNet] getName] [[$input getNet] getName]
        $gate disconnect
        $gate connect [$input getNet]
        puts [format "%s moved to %s, opens at %.3f ns" [get_full_name $pin] [[$input getNet] getName] \
            [expr {[get_property $pin arrival_max_fall] - $half_period}]]
    }
}
global_connect

# every other cell is locked while the new ones are legalized, so that no register or clock cell moves
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set changed {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend changed $net
    }
}
foreach pad $new_cells {
    foreach term [$pad getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND} && [$term getNet] ni $changed} {
            lappend changed [$term getNet]
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $changed} {
            lappend changed $net
        }
    }
}
set rerouted 0
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORT_DIR)/${stage}_drc.rpt
check_antennas -report_file $::env(REPORT_DIR)/${stage}_antenna.txt

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# saved before any extraction, which would drop the router's patches
save_stage $stage
report_design_area > $::env(REPORT_DIR)/${stage}_area.txt
