# settings of release 1.0, which the settings file of another build may replace
set ::shift_setup_options {}
set ::port_tree_slew_ceiling {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

# previous stage with its views and constraints
proc load_stage {previous} {
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(SRAM_LIB)
    read_db $::env(BUILD_DIR)/$previous.odb
    read_sdc $::env(SDC_FUNC)
    set_kit_rc
}

# the platform's RC, but via3 and via4 at the kit's 3.41 and 0.38 ohm a cut, because the platform's
# 0.38 and about none left the clock trunk with half the resistance that the sign-off extracts
proc set_kit_rc {} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    # stored in the database, so extraction reads them too
    set_layer_rc -via via3 -resistance 3.41e-3
    set_layer_rc -via via4 -resistance 0.38e-3
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}

# fail on an endpoint that no constraint times, but pass the data pins that the timer lists although
# a set_max_delay from an asynchronous input times them
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set untimed {}
    foreach line $lines {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
        if {[get_property $object slack_max] eq "INF"} {
            lappend untimed $name
        }
    }
    if {[llength $untimed]} {
        error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]; see $report"
    }
}

# worst setup paths per clock at ss
proc report_clocks {name} {
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        report_checks -path_delay max -group_path_count 5 -path_group $clock_name -format full -fields {slew capacitance fanout} \
            > $::env(REPORT_DIR)/${name}_$clock_name.txt
    }
    report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_DIR)/${name}_ends.txt
    report_tns > $::env(REPORT_DIR)/${name}_tns.txt
    report_worst_slack -max > $::env(REPORT_DIR)/${name}_wns.txt
}

# functional clock port of a register, back through gates, buffers and the root mux
proc clock_domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match *__mux2* $master]} {
            set net [[$driver findITerm A0] getNet]
            if {$net eq [[[ord::get_db_block] findBTerm scan_clk] getNet]} { set net [[$driver findITerm A1] getNet] }
        } elseif {[string match *clkp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return ""
}

# {low high} of the band between the bank rows, in database units
proc bank_band {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set low [$die yMin]
    set high [$die yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
            set high [expr {min($high, [$box yMin])}]
        } else {
            set low [expr {max($low, [$box yMax])}]
        }
    }
    return [list $low $high]
}

# ss, tt and ff, all sharing the typical SRAM view
proc load_corners {previous sdc} {
    define_corners ss tt ff
    foreach {corner library} [list ss $::env(LIB_SLOW) tt $::env(LIB_TYPICAL) ff $::env(LIB_FAST)] {
        read_liberty -corner $corner $library
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
    read_db $::env(BUILD_DIR)/$previous.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    set_kit_rc
    set_routing_layers -signal met1-met4 -clock met3-met4
}

# worst setup and hold slack per corner
proc report_corners {name} {
    set report [open $::env(REPORT_DIR)/${name}_corners.txt w]
    foreach corner {ss tt ff} {
        set line $corner
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
            append line [format " %s_wns %.3f" $check [get_property $path slack]]
        }
        puts $report $line
    }
    close $report
}

# one free site each side of every cell, because the dense read and enqueue muxes overflowed met1
# and met3 at global route without it
proc set_cell_padding {} {
    set_placement_padding -global -left 1 -right 1
    # conb_1 keeps its sites free in any case, since it breaks npc.2 beside some cells
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# the case analysis on scan_en is lifted for the repair, which otherwise leaves the buffer tree of
# a constant net alone
proc repair_design_with_scan_enable {value args} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    set_case_analysis $value [get_ports scan_en]
}
