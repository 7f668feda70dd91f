# trees from the taps and from the clk_ring root down to the leaf drivers
proc tap_net {tap} {
    [output_term $tap] getNet
}
set tree_nets [list [$root(clk_ring) getName]]
foreach tap [concat $taps(clk_acq) $taps(clk_rd)] {
    lappend tree_nets [[tap_net $tap] getName]
}

# no balancing behind the sinks, which are leaf drivers one stage above their registers, because it
# gave one table tap six levels where the others had three, 0.45 ns later
# The slew aim of 0.2 ns at the leaf drivers' inputs and twelve of them to a cluster took the trees'
# estimate at this stage from 19.8 to 19.0 mW at the workload, with the same clk_acq insertion; the
# leaf drivers, not the registers, see that slew.
clock_tree_synthesis -clk_nets $tree_nets -root_buf sky130_fd_sc_hd__clkbuf_16 -no_insertion_delay \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_slew 0.2 -sink_clustering_size 12
global_connect
detailed_placement

# the first buffer of each tree takes its tap's place, because the builder starts every tree with
# a buffer of its own and the tap is then a stage too many
foreach clock {clk_acq clk_rd} {
    set roots {}
    foreach tap $taps($clock) {
        set net [tap_net $tap]
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        set first [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || [$first findITerm A] eq "NULL"} {
            lappend roots $tap
            continue
        }
        set input [[$tap findITerm A] getNet]
        [$first findITerm A] disconnect
        [$first findITerm A] connect $input
        place_cell $first {*}[$tap getLocation]
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $net
        lappend roots $first
    }
    set taps($clock) $roots
}
global_connect
detailed_placement

# register and macro clock pins below a net
proc tree_sinks {net} {
    set sinks {}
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
                    lappend sinks [get_pins [$term getName]]
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# {tap mean} of each tree at ss, with the difference that the global route showed
proc tree_means {taps} {
    foreach tap $taps {
        dict set means [$tap getName] [expr {[mean_arrival $::sinks([$tap getName])] + [dict get $::routed [$tap getName]]}]
    }
    return $means
}

# trees are matched on the estimate plus the difference that one global route shows, because the
# route gives the trunk 40% more wire and the estimate alone left them 0.55 ns apart when extracted
set trees [concat $taps(clk_acq) $taps(clk_rd)]
foreach tap $trees {
    set sinks([$tap getName]) [tree_sinks [tap_net $tap]]
}

# the routing stage's layer shares, and the guides dropped after
foreach {layer share} {met1 0.2 met2 0.25 met3 0.1 met4 0.1} {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
estimate_parasitics -global_routing
set routed {}
foreach tap $trees {
    dict set routed [$tap getName] [mean_arrival $sinks([$tap getName])]
}
estimate_parasitics -placement
foreach tap $trees {
    dict set routed [$tap getName] [expr {[dict get $routed [$tap getName]] - [mean_arrival $sinks([$tap getName])]}]
}
foreach net [$block getNets] {
    $net clearGuides
}

# a pad of about 0.2 ns goes right after the first buffer, which then drives it alone as a
# clkbuf_4 (2 fF on the trunk in place of 7.5)
proc add_pad {tap step} {
    set name [$tap getName]
    set pad [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[tap_net $tap] getName] \
        -buffer_name ${name}_pad$step -net_name ${name}_pad$step \
        -location [lmap value [$tap getLocation] { expr {$value / double($::dbu)} }]]
    set pad [[ord::get_db_block] findInst [get_full_name $pad]]
    place_cell $pad {*}[$tap getLocation]
    [[$pad findITerm X] getNet] setSigType CLOCK
    dict lappend ::chain $name $pad
    $tap swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    incr ::pads
}

# tree match
set pads 0
foreach clock {clk_acq clk_rd} {
    set chain {}
    # every clk_acq tree gets its first pad before the match, because a clkbuf_16 at each of the
    # 30 or so taps of the east half gave 0.62 ns trunk edges at ss against the 0.5 ns limit
    if {$clock eq "clk_acq"} {
        foreach tap $taps($clock) {
            add_pad $tap 0
        }
        estimate_parasitics -placement
    }
    set means [tree_means $taps($clock)]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts "$clock tap trees: [lmap {name mean} $means { format %.3f $mean }]"
    # a pad adds about 0.2 ns, so only a tree more than half that short gets one; sizing trims the rest
    foreach tap $taps($clock) {
        set name [$tap getName]
        set mean [dict get $means $name]
        for {set step [expr {[dict exists $chain $name] ? [llength [dict get $chain $name]] : 0}]} \
            {$step < 8 && $target - $mean > 0.1} {incr step} {
            add_pad $tap $step
            estimate_parasitics -placement
            set mean [expr {[mean_arrival $sinks($name)] + [dict get $routed $name]}]
        }
    }

    # the last pad, or else the first buffer, is sized for the remainder, a first buffer on the
    # clk_acq trunk at clkbuf_4 or below
    set means [tree_means $taps($clock)]
    foreach tap $taps($clock) {
        set name [$tap getName]
        if {![dict exists $chain $name]} continue
        set cells [dict get $chain $name]
        set cell [expr {[llength $cells] > 1 ? [lindex $cells end] : $tap}]
        set sizes [expr {$cell eq $tap && $clock eq "clk_acq" ? {4 2 1} : {16 8 4 2 1}}]
        set best [list [expr {abs($target - [dict get $means $name])}] [[$cell getMaster] getName]]
        foreach size $sizes {
            $cell swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
            set miss [expr {abs($target - [mean_arrival $sinks($name)] - [dict get $routed $name])}]
            if {$miss < [lindex $best 0]} {
                set best [list $miss sky130_fd_sc_hd__clkbuf_$size]
            }
        }
        $cell swapMaster [$db findMaster [lindex $best 1]]
    }
    puts "$clock tap trees matched: [lmap {name mean} [tree_means $taps($clock)] { format %.3f $mean }]"
}
puts "tap pads: $pads"
global_connect
detailed_placement
