source flow/load.tcl

# Hand-off views of one corner, in a session of its own: with several corners loaded the fast
# view would take the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set library [dict get [list ss $::env(LIB_SLOW) tt $::env(LIB_TYPICAL) ff $::env(LIB_FAST)] $corner]
set output $::env(VIEW_DIR)

read_liberty $library
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD_DIR)/$::env(VIEW_STAGE).odb

# the port drivers are the chip's, so the timing model leaves them out
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FUNC)

read_spef $::env(BUILD_DIR)/$::env(VIEW_STAGE)_$corner.spef
write_timing_model -library_name $::env(DESIGN_TOP)_$corner $output/$::env(DESIGN_TOP)_$corner.lib

report_checks -path_delay min_max -group_path_count 5 -format end > $output/$::env(DESIGN_TOP)_$corner.timing.txt

# the abstract is the same at every corner
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $output/$::env(DESIGN_TOP).lef
}
