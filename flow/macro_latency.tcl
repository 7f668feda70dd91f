source flow/check_corner.tcl
set parasitics [load_check_corner $::env(SDC_FUNC)]
set_propagated_clock [all_clocks]

# last clock slew of the SRAM view's tables
# Its read delay, setup and hold tables take the clock pin's edge on their first axis, so a macro
# clock edge past the last index is extrapolated.
set channel [open $::env(SRAM_LIB)]
set liberty [read $channel]
close $channel
set slew_index {}
foreach {match axis values} [regexp -all -inline {variable_1\s*:\s*(input_net_transition|related_pin_transition)\s*;\s*(?:variable_2\s*:\s*\w+\s*;\s*)?index_1\s*\(\s*"([^"]*)"} $liberty] {
    lappend slew_index [lindex [split [string map {" " ""} $values] ,] end]
}
if {![llength $slew_index]} {
    error "no clock slew index in $::env(SRAM_LIB)"
}
set slew_index [tcl::mathfunc::max {*}$slew_index]

# latest arrival with the derates at each macro clock pin, beside its domain's latest register
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $::env(CORNER) parasitics $parasitics"
puts $report [format "sram_slew_index_ns %.3f" $slew_index]
puts $report [format "%-28s %-8s %10s %13s %-24s" pin clock arrival_ns transition_ns driver]
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {clk0 clk1} {
        set pin [get_pins [$inst getName]/$port]
        set arrivals [sink_arrivals $pin]
        if {[dict size $arrivals] != 1} {
            error "[get_full_name $pin] has [dict size $arrivals] clocks"
        }
        sta::with_output_to_variable text [list report_slews -digits 4 $pin]
        if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall] || ![string is double -strict $rise] \
            || ![string is double -strict $fall]} {
            error "no transition at [get_full_name $pin]"
        }
        set transition [expr {max($rise, $fall)}]
        dict for {clock times} $arrivals {
            set driver [[[[$inst findITerm $port] getNet] getFirstOutput] getInst]
            puts $report [format "%-28s %-8s %10.3f %13.3f %-24s" [get_full_name $pin] $clock [lindex $times 1] \
                $transition "[$driver getName] ([[$driver getMaster] getName])"]
            dict lappend macro_late $clock [lindex $times 1]
            dict lappend macro_edge $clock $transition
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
    set edges [dict get $macro_edge $clock]
    puts $report [format "domain %s macro_pins %d latest_macro_ns %.3f latest_sink_ns %.3f mean_sink_ns %.3f worst_transition_ns %.3f past_index %d" $clock \
        [llength [dict get $macro_late $clock]] [tcl::mathfunc::max {*}[dict get $macro_late $clock]] \
        [tcl::mathfunc::max {*}[dict get $sink_late $clock]] \
        [expr {[tcl::mathop::+ {*}[dict get $sink_late $clock]] / [llength [dict get $sink_late $clock]]}] \
        [tcl::mathfunc::max {*}$edges] [llength [lmap edge $edges { expr {$edge > $slew_index ? 1 : [continue]} }]]]
}
if {$pins != 16} {
    error "$pins macro clock pins, not 16"
}
puts $report "end"
close $report
