source flow/check_corner.tcl
set parasitics [load_check_corner $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]

# setup slack at the enable of each macro clock gate, the clock-gating check of its latch
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $::env(CORNER) mode $::env(CHECK_MODE) parasitics $parasitics"
puts $report [format "%-44s %9s %9s  %s" gate setup_ns hold_ns startpoint]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {clk0 clk1} {
        set driver [[[[$inst findITerm $port] getNet] getFirstOutput] getInst]
        # a clock buffer that a tree match put after the gate is passed over
        while {[string match *__clkbuf_* [[$driver getMaster] getName]]} {
            set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
        }
        if {![string match *__sdlclkp_* [[$driver getMaster] getName]]} {
            error "[$inst getName]/$port is driven by [$driver getName], not a clock gate"
        }
        set pin [get_pins [$driver getName]/GATE]
        set setup [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
        set hold [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
        if {$setup eq "" || $hold eq ""} {
            error "no timed path to [get_full_name $pin]"
        }
        puts $report [format "%-44s %9.3f %9.3f  %s" [$driver getName] [get_property $setup slack] [get_property $hold slack] \
            [get_full_name [get_property $setup startpoint]]]
        incr gates
    }
}
if {$gates != 16} {
    error "$gates macro clock gates, not 16"
}
puts $report "end"
close $report
