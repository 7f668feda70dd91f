source flow/load.tcl
load_stage 7_place_global

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# a flop that feeds only another flop's D, as a synchronizer's first stage does, must not end a
# chain, or its output would reach a port
proc feeds_one_flop {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    return [expr {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] eq [[[[lindex $loads 0] getInst] getMaster] findMTerm D]}]
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# flops by domain in 40 um columns, up one column and down the next, with the domains in the order
# clk_rd, clk_acq, clk_ring so that a chain changes domain only across a crossing that the
# functional constraints already bound
set domain_order {clk_rd clk_acq clk_ring}
set column_width [expr {40 * [$block getDbUnitsPerMicron]}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [$inst findITerm CLK]]
    set rank [lsearch $domain_order $domain]
    if {$rank < 0} {
        error "[$inst getName] has no functional clock domain (found '$domain')"
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    lappend flops [list $rank $column [expr {$column % 2 ? -$y : $y}] $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]] { lindex $entry 3 }]

# A lockup latch's D is no scan pin, so a synchronizer's first stage that comes last in its domain
# would feed a second cell. Builds that set stitch_guard_crossings end the domain with the nearest
# flop before it that is not one.
if {[info exists ::stitch_guard_crossings] && $::stitch_guard_crossings} {
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
        set flop [lindex $order $index]
        if {[clock_domain [$flop findITerm CLK]] eq [clock_domain [[lindex $order $index+1] findITerm CLK]]} continue
        set place $index
        while {$place > 0 && [feeds_one_flop [lindex $order $place]]} {
            incr place -1
        }
        if {$place != $index} {
            set last [lindex $order $place]
            set order [linsert [lreplace $order $place $place] $index $last]
            puts "[$last getName] ends its domain in place of [$flop getName]"
        }
    }
}

# eight chains of equal length, cut from that order
set chains {}
set total [llength $order]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $order $first $last]
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [feeds_one_flop [lindex $members $end]]} {
        incr end -1
    }
    lappend chains [concat [lreplace $members $end $end] [list [lindex $members $end]]]
}

# stitch: scan_in, flop to flop by location, a dlxtn lockup latch where the domain changes, scan_out
set lockup [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set latches 0
    set previous ""
    foreach flop $members {
        if {$previous ne ""} {
            set net [output_net $previous Q]
            if {[clock_domain [$previous findITerm CLK]] ne [clock_domain [$flop findITerm CLK]]} {
                set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
                $latch setLocation {*}[$previous getLocation]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set net [output_net $latch Q]
                incr latches
            }
        }
        [$flop findITerm SCD] connect $net
        set previous $flop
    }

    # scan_out was tied low, so its tie cell goes
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [output_net $previous Q]
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        foreach term [$tied getITerms] {
            set inst [$term getInst]
            if {[string match *__conb_1 [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
    }
    puts $report [format "chain %d length %d lockups %d first %s last %s" $chain [llength $members] $latches \
        [[lindex $members 0] getName] [$previous getName]]
}
close $report

global_connect

estimate_parasitics -placement
check_constrained $::env(REPORT_DIR)/8_scan_stitch_unconstrained.txt

save_stage 8_scan_stitch
