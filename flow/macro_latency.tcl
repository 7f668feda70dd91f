source flow/check_corner.tcl
set parasitics [load_check_corner $::env(SDC_FUNC)]
set_propagated_clock [all_clocks]

# latest arrival with the derates at each macro clock pin, beside its domain's latest register
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $::env(CORNER) parasitics $parasitics"
puts $report [format "%-28s %-8s %10s %-24s" pin clock arrival_ns driver]
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {clk0 clk1} {
        set pin [get_pins [$inst getName]/$port]
        set arrivals [sink_arrivals $pin]
        if {[dict size $arrivals] != 1} {
            error "[get_full_name $pin] has [dict size $arrivals] clocks"
        }
        dict for {clock times} $arrivals {
            set driver [[[[$inst findITerm $port] getNet] getFirstOutput] getInst]
            puts $report [format "%-28s %-8s %10.3f %-24s" [get_full_name $pin] $clock [lindex $times 1] \
                "[$driver getName] ([[$driver getMaster] getName])"]
            dict lappend macro_late $clock [lindex $times 1]
        }
        incr pins
    }
}
foreach pin [tree_sinks] {
    dict for {clock times} [sink_arrivals $pin] {
        dict lappend sink_late $clock [lindex $times 1]
    }
}
foreach clock [lsort [dict keys $macro_late]] {
    puts $report [format "domain %s macro_pins %d latest_macro_ns %.3f latest_sink_ns %.3f mean_sink_ns %.3f" $clock \
        [llength [dict get $macro_late $clock]] [tcl::mathfunc::max {*}[dict get $macro_late $clock]] \
        [tcl::mathfunc::max {*}[dict get $sink_late $clock]] \
        [expr {[tcl::mathop::+ {*}[dict get $sink_late $clock]] / [llength [dict get $sink_late $clock]]}]]
}
if {$pins != 16} {
    error "$pins macro clock pins, not 16"
}
puts $report "end"
close $report
