source flow/check_corner.tcl
set parasitics [load_check_corner $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]

# the spare cells that the change took, from its router commands
set cells {}
set channel [open $::env(CHECK_COMMANDS)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^name_output (\S+) (\S+) } $line -> cell pin]} {
        lappend cells [list $cell $pin]
    }
}
close $channel
if {![llength $cells]} {
    error "no spare output in $::env(CHECK_COMMANDS)"
}

# worst setup and hold through each taken output
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $::env(CORNER) mode $::env(CHECK_MODE) parasitics $parasitics"
set worst_setup ""
set worst_hold ""
foreach entry $cells {
    lassign $entry cell pin
    set through [get_pins $cell/$pin]
    set setup [lindex [find_timing_paths -through $through -path_delay max -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -through $through -path_delay min -group_path_count 1] 0]
    if {$setup eq "" || $hold eq ""} {
        error "no timed path through $cell/$pin"
    }
    puts $report [format "%-18s setup %8.3f hold %8.3f  %s -> %s" $cell [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
    if {$worst_setup eq "" || [get_property $setup slack] < [get_property $worst_setup slack]} { set worst_setup $setup }
    if {$worst_hold eq "" || [get_property $hold slack] < [get_property $worst_hold slack]} { set worst_hold $hold }
}
puts $report [format "worst setup %.3f ns, hold %.3f ns" [get_property $worst_setup slack] [get_property $worst_hold slack]]
close $report

# the worst setup path through the gate that drives the change's loads, in full, for the run record
lassign [lindex $cells end] cell pin
report_checks -path_delay max -through [get_pins $cell/$pin] -format full_clock_expanded -fields {slew capacitance fanout} \
    >> $::env(CHECK_REPORT)
set report [open $::env(CHECK_REPORT) a]
puts $report "end"
close $report
