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
