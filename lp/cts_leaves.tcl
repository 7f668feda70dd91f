# root muxes beside the clock pins
foreach clock {clk_acq clk_rd clk_ring} {
    foreach term [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$term getInst]
        if {[string match *__mux2* [[$inst getMaster] getName]]} {
            set mux($clock) $inst
            set root($clock) [[$inst findITerm X] getNet]
            $root($clock) setSigType CLOCK
        }
    }
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    if {[$pin_box xMin] <= [$core xMin]} {
        place_cell $mux($clock) [$core xMin] [$pin_box yMin]
    } else {
        place_cell $mux($clock) [$pin_box xMin] [expr {[$core yMax] - round(10 * $dbu)}]
    }
}

# {iterm x y} in microns
proc pin_places {terms} {
    lmap term $terms {
        lassign [$term getAvgXY] found x y
        list $term [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
    }
}

# halves along the longer side until the estimated load of a part (pF) is within the limit, with a
# wire length from the box that was fitted to the placement estimates of a first run
proc clusters {places limit} {
    set count [llength $places]
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {0.55 * ($width + $height) + 0.2 * sqrt($count * $width * $height)}]
    # A routed net is never shorter than half the perimeter of its pins' box, which the fit above
    # undercounts for a few pins far apart. Builds that set leaf_wire_floor size by that bound.
    if {[info exists ::leaf_wire_floor] && $::leaf_wire_floor} {
        set wire [expr {max($wire, $width + $height)}]
    }
    set load [expr {$count * 0.0021 + 0.000215 * $wire}]
    if {$count == 1 || $load <= $limit} {
        return [list $places]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $places]
    set half [expr {$count / 2}]
    return [concat [clusters [lrange $sorted 0 $half-1] $limit] [clusters [lrange $sorted $half end] $limit]]
}

proc centre {places} {
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 1]}]
        set y [expr {$y + [lindex $place 2]}]
    }
    list [expr {round($x / [llength $places] * $::dbu)}] [expr {round($y / [llength $places] * $::dbu)}]
}

proc move_loads {places net} {
    foreach place $places {
        set term [lindex $place 0]
        $term disconnect
        $term connect $net
    }
}

# a spot 20 um outside the macro beside its clock pin
proc macro_spot {term} {
    lassign [$term getAvgXY] found x y
    set box [[$term getInst] getBBox]
    set step [expr {round(20 * $::dbu)}]
    if {$x <= [$box xMin]} {
        set x [expr {max([$::core xMin], $x - $step)}]
    }
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $step : [$box yMin] - $step}]
    list $x $y
}

# leaf drivers, a gate copy or else a buffer among each cluster of clock pins, so that gated and
# free registers pass the same number of stages below the trees
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set macro_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
foreach clock {clk_acq clk_rd clk_ring} {
    set leaves($clock) {}
    set macro_leaves($clock) {}
    set free {}
    foreach term [$root($clock) getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
            # macro pin buffer just outside the macro
            lassign [macro_spot $term] x y
            set name "${clock}_leaf_[string map {\\ {} [ _ ] _ . _} [$inst getName]]_[[$term getMTerm] getName]"
            set buffer [odb::dbInst_create $block $macro_master $name]
            place_cell $buffer $x $y
            [$buffer findITerm A] connect $root($clock)
            set net [new_clock_net $name]
            [$buffer findITerm X] connect $net
            $term disconnect
            $term connect $net
            lappend leaves($clock) $buffer
            lappend macro_leaves($clock) $buffer
        } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            set loads [lmap load [$gated getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
            # A gate's falling edge comes 0.3 to 0.4 ns after its rising one at ss, so a lockup latch,
            # which opens on the fall, is moved to a free leaf in builds that set lockups_on_free_leaves.
            # It only passes scan data, and the gates are open in shift.
            if {[info exists ::lockups_on_free_leaves] && $::lockups_on_free_leaves} {
                set kept {}
                foreach load $loads {
                    if {[string match *__dlxtn_* [[[$load getInst] getMaster] getName]]} {
                        lappend free $load
                    } else {
                        lappend kept $load
                    }
                }
                set loads $kept
            }
            if {![llength $loads]} continue
            # A gate whose only load is a macro clock pin is that macro's leaf driver, in the
            # buffer's place, so that the trunk still gives the macro its column or port tap.
            if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
                $inst swapMaster $gate_master
                place_cell $inst {*}[macro_spot [lindex $loads 0]]
                lappend leaves($clock) $inst
                lappend macro_leaves($clock) $inst
                continue
            }
            # gate copies keep to 0.035 pF and buffers to 0.06, which held the clock pins within
            # 0.14 ns at tt on extracted wires
            set parts [clusters [pin_places $loads] 0.035]
            $inst swapMaster $gate_master
            place_cell $inst {*}[centre [lindex $parts 0]]
            lappend leaves($clock) $inst
            set index 0
            foreach part [lrange $parts 1 end] {
                incr index
                set copy [odb::dbInst_create $block $gate_master "[$inst getName]_leaf$index"]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [new_clock_net "[$gated getName]_leaf$index"]
                [$copy findITerm GCLK] connect $net
                move_loads $part $net
                place_cell $copy {*}[centre $part]
                lappend leaves($clock) $copy
            }
        } else {
            lappend free $term
        }
    }

    set index 0
    foreach part [expr {[llength $free] ? [clusters [pin_places $free] 0.06] : {}}] {
        set name "${clock}_leaf_$index"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        [$buffer findITerm A] connect $root($clock)
        set net [new_clock_net $name]
        [$buffer findITerm X] connect $net
        move_loads $part $net
        place_cell $buffer {*}[centre $part]
        lappend leaves($clock) $buffer
        incr index
    }
    puts "$clock leaf drivers: [llength $leaves($clock)]"
}
