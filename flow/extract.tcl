source flow/load.tcl

# Parasitics of one stage at one corner, in a session of its own, with the kit's rules for that
# corner's RC (maximum at ss, nominal at tt, minimum at ff)
set corner $::env(EXTRACT_CORNER)
set stage $::env(EXTRACT_STAGE)
set library [dict get [list ss $::env(LIB_SLOW) tt $::env(LIB_TYPICAL) ff $::env(LIB_FAST)] $corner]
set rules [dict get {ss max tt nom ff min} $corner]

read_liberty $library
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD_DIR)/$stage.odb
set_kit_rc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(BUILD_DIR)/${stage}_$corner.spef
