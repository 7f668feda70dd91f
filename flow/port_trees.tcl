source flow/load.tcl
set ::clock_tree_built 1
load_stage 10_cts

set_routing_layers -signal met1-met4 -clock met3-met4
set_cell_padding
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# halves along the longer side until a cluster is within the fanout and the span
proc split_loads {loads fanout span} {
    set xs [lmap entry $loads { lindex $entry 0 }]
    set ys [lmap entry $loads { lindex $entry 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $fanout && $width + $height <= $span} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 $half-1] $fanout $span] [split_loads [lrange $sorted $half end] $fanout $span]]
}

# levels from the loads up as {fanout span_um cell}, the last repeating until one root remains
set tree_levels {
    {20 300 sky130_fd_sc_hd__buf_4}
    {12 600 sky130_fd_sc_hd__buf_8}
    {8 1200 sky130_fd_sc_hd__buf_12}
    {4 3000 sky130_fd_sc_hd__buf_16}
    {4 6000 sky130_fd_sc_hd__buf_16}
}

# the two local lower levels are held from later repairs, and the upper ones, which cross the core,
# are left to repair to buffer their long wires
set held_levels 2

# the buffer cone that each earlier repair deepened (one reset reached its bypass mux through twenty
# buffers) is taken out and rebuilt by location once the gate copies stand
proc build_port_tree {name report} {
    global block db dbu tree_levels held_levels
    set port_net [[$block findBTerm $name] getNet]
    set cone {}
    set loads {}
    set inverted_loads {}
    set nets [list [list $port_net 0]]
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net inverted
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
                    set flips [string match *inv $kind]
                    lappend cone $inst
                    lappend next [list [[$inst findITerm [expr {$flips ? "Y" : "X"}]] getNet] [expr {$inverted ^ $flips}]]
                } elseif {$inverted} {
                    lappend inverted_loads $term
                } else {
                    lappend loads $term
                }
            }
        }
        set nets $next
    }

    # the clock muxes are held since the tree stage, so the hold is lifted while they are rewired
    set held_loads {}
    foreach term [concat $loads $inverted_loads] {
        set inst [$term getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held_loads $inst
        }
        $term disconnect
    }
    foreach inst $cone {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }

    # a load that synthesis gave the inverted pin gets an inverter of its own beside it, which the
    # tree then drives like any other load
    set index 0
    foreach term $inverted_loads {
        set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] "${name}_invert_$index"]
        set net [odb::dbNet_create $block "${name}_inverted_$index"]
        [$inverter findITerm Y] connect $net
        $term connect $net
        $inverter setLocation {*}[[$term getInst] getLocation]
        $inverter setPlacementStatus PLACED
        lappend loads [$inverter findITerm A]
        incr index
    }

    set entries [lmap term $loads { concat [centre [$term getInst]] [list $term] }]
    set held {}
    puts $report "$name: [llength $entries] loads, [llength $inverted_loads] of them through an inverter, [llength $cone] buffers taken out"
    set level 0
    while {[llength $entries] > 1 || $level == 0} {
        lassign [lindex $tree_levels [expr {min($level, [llength $tree_levels] - 1)}]] fanout span master_name
        set master [$db findMaster $master_name]
        set inputs {}
        set index 0
        set widest 0
        foreach group [split_loads $entries $fanout [expr {$span * $dbu}]] {
            set buffer [odb::dbInst_create $block $master "${name}_buffer_${level}_$index"]
            set net [odb::dbNet_create $block "${name}_${level}_$index"]
            [$buffer findITerm X] connect $net
            foreach entry $group {
                [lindex $entry 2] connect $net
            }
            set x [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            if {$level < $held_levels} {
                lappend held $buffer $net
            }
            lappend inputs [list $x $y [$buffer findITerm A]]
            set widest [expr {max($widest, [llength $group])}]
            incr index
        }
        puts $report [format "  level %d %s buffers %d most loads %d" $level $master_name $index $widest]
        set entries $inputs
        incr level
    }

    # the port buffer, beside the pin, drives the root
    set port [$block findBTerm $name]
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}]
    set y [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - round(20 * $dbu))}]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] ${name}_port_buffer]
    set net [odb::dbNet_create $block ${name}_top]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    [lindex [lindex $entries 0] 2] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # held only now, since a held instance takes no new connection
    foreach object [concat $held $held_loads] {
        $object setDoNotTouch 1
    }
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set report [open $::env(REPORT_DIR)/port_trees.txt w]
foreach name {scan_en rst_acq_n rst_rd_n rst_ring_n} {
    build_port_tree $name $report
}
close $report

estimate_parasitics -placement
repair_design_with_scan_enable 0

# cells that neither came nor changed here are locked while the new buffers are legalized, because
# moving the leaf drivers and registers widened clk_acq skew at ss by a quarter
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

estimate_parasitics -placement
report_clocks 10_port_trees
save_stage 10_port_trees
