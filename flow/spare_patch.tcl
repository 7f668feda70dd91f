source flow/load.tcl

# the routed database of the release that the change starts from
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(ECO_START)
read_sdc $::env(SDC_FUNC)
set_kit_rc

set block [ord::get_db_block]
set stage $::env(ECO_STAGE)

# A metal-only change: no cell is added, moved, removed or resized, and fill stays. Only the nets
# whose pins change are routed again.
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

set touched {}
set taken {}

proc stored_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [$::block findNet [stored_name $name]]
    if {$net eq "NULL"} { error "no net $name in the database" }
    return $net
}

proc spare_pin {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no spare cell $name in the database" }
    if {![string match spare_* $name]} { error "$name is no spare cell" }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "no pin $pin on $name" }
    dict set ::taken $name $inst
    return $term
}

# Spare cells are held from every repair; the hold is lifted only around the edit of their pins.
proc rewire {term net} {
    set inst [$term getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        dict set ::touched [$old getName] $old
    }
    $term connect $net
    dict set ::touched [$net getName] $net
    $inst setDoNotTouch $held
}

# commands of flow/spare_cones.py
proc take_input {name pin net} {
    set term [spare_pin $name $pin]
    if {![string match spare_*_low [[$term getNet] getName]]} { error "$name/$pin is not on its tie" }
    rewire $term [find_net $net]
}

proc name_output {name pin net} {
    set term [spare_pin $name $pin]
    if {[$term getNet] ne "NULL"} { error "$name/$pin drives [[$term getNet] getName] already" }
    if {[$::block findNet $net] ne "NULL"} { error "net $net exists already" }
    rewire $term [odb::dbNet_create $::block $net]
}

proc move_loads {from to keep} {
    set source [find_net $from]
    set moved 0
    foreach term [$source getITerms] {
        if {![$term isInputSignal] || [[$term getInst] getName] eq $keep} continue
        rewire $term [find_net $to]
        incr moved
    }
    if {!$moved} { error "net $from has no load to move" }
}

source $::env(ECO_COMMANDS)
puts "spare cells taken: [dict size $taken]"

# every net whose pins changed is routed again, tie nets included
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "nets routed again: [dict size $touched], $rerouted with wires before"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/${stage}_congestion.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORT_DIR)/${stage}_drc.rpt
check_antennas -report_file $::env(REPORT_DIR)/${stage}_antenna.txt
check_placement

set report [open $::env(REPORT_DIR)/${stage}.txt w]
dict for {name inst} $taken {
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] || [$term isOutputSignal]} {
            set net [$term getNet]
            lappend pins "[[$term getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        }
    }
    puts $report [format "taken %s %s %.2f %.2f %s" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [join $pins " "]]
}
foreach name [lsort [dict keys $touched]] {
    puts $report "rerouted $name"
}
close $report

check_constrained $::env(REPORT_DIR)/${stage}_unconstrained.txt

# saved before any extraction, which would drop the router's patches
save_stage $stage
write_verilog $::env(BUILD_DIR)/$stage.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(BUILD_DIR)/${stage}_power.v
