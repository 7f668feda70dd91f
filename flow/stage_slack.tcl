source flow/check_corner.tcl

# functional worst setup slack at ss of one stage, and the word flag of the correction, which is
# traced in every stage because it was the worst path of release 1.1
set stage $::env(SLACK_STAGE)
set ::clock_tree_built [expr {$::env(SLACK_PROPAGATED) eq "1"}]
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD_DIR)/$stage.odb
read_sdc $::env(SDC_FUNC)
if {$::env(SLACK_SPEF) ne ""} {
    read_spef $::env(SLACK_SPEF)
    set parasitics "extracted, $::env(SLACK_SPEF)"
} else {
    set_kit_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set flag [lindex [find_timing_paths -path_delay max -to [get_pins -hierarchical {u_correct.word_high*/D u_correct.word_low*/D}] \
    -group_path_count 1 -sort_by_slack] 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![$master isBlock]} {
        incr cells
    }
}

set report [open $::env(SLACK_REPORT) w]
puts $report [format "stage %s clocks %s cells %d wns %.3f endpoint %s word_flag %.3f parasitics %s" $stage $clocks $cells \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]] [get_property $flag slack] $parasitics]
close $report

# the worst paths of the stage, one an endpoint, with the unit of each end
if {[info exists ::env(SLACK_PATHS)] && $::env(SLACK_PATHS) ne ""} {
    set report [open $::env(SLACK_PATHS) w]
    puts $report [format "%-8s %-12s %-12s %s" slack start_unit end_unit "startpoint -> endpoint"]
    set paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set paths [lsort -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} $paths]
    foreach path [lrange $paths 0 4] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $report [format "%+.3f   %-12s %-12s %s -> %s" [get_property $path slack] [lindex [split $start .] 0] \
            [lindex [split $end .] 0] $start $end]
    }
    puts $report end
    close $report
}
