source flow/load.tcl

# the limits' fixed power a macro, which the sign-off adds to the Liberty's
set macro_limit_mw [expr {[info exists ::env(POWER_MACRO_MW)] ? $::env(POWER_MACRO_MW) : ""}]
if {![string is double -strict $macro_limit_mw]} {
    error "POWER_MACRO_MW is '$macro_limit_mw', not a figure in mW"
}

# power at tt on a stage's database, with the switching activity of a simulated workload, split by
# group and by unit
read_liberty $::env(LIB_TYPICAL)
read_liberty $::env(SRAM_LIB)
read_db $::env(BUILD_DIR)/$::env(POWER_STAGE).odb
if {$::env(POWER_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
set_kit_rc
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# clock network: every cell that a clock passes through on its way from its port to the registers
set block [ord::get_db_block]
set clock_cells [dict create]
set nets {}
foreach port {clk_acq clk_rd clk_ring scan_clk} {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $clock_cells [$inst getName]]} continue
            if {![regexp {__(clkbuf|clkinv|buf|inv|mux2|sdlclkp|dlclkp)_} $master]} continue
            if {[regexp {__mux2} $master] && [[$iterm getMTerm] getName] eq "S"} continue
            if {[regexp {clkp} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set clock_cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set nets $next
}

# Activity by pin, as written for the sign-off's own power run: a line per pin, named with dots for
# slashes, in transitions a second. A pin of a cell that the reference run did not have takes the
# activity that the timer carries through from the pins before it.
set activity [dict create]
set channel [open $::env(POWER_ACTIVITY)]
set unread 0
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    } elseif {[string match {set "::so::activity*} $line]} {
        incr unread
    }
}
close $channel
if {$unread || ![dict size $activity]} {
    error "$::env(POWER_ACTIVITY): [dict size $activity] activity lines read, $unread not understood"
}
set annotated 0
set pins 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
# With the activity of another netlist, clock pins are left to the model below, because a register
# that this build gates may have run on a free clock in the reference run.
set modelled [expr {$::env(POWER_CLOCKS) eq "modelled"}]
foreach pin [get_pins *] {
    incr pins
    if {$modelled && ([dict exists $clock_cells [get_full_name [get_cells -of_objects $pin]]] || [get_property $pin is_clock])} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}

# Modelled clock pins: two edges a period at a root, and behind a gate the share of the time that
# its enable or test enable is high, as the annotated data pins give it.
set periods [dict create clk_acq 13.333 clk_rd 20.0 clk_ring 50.0 scan_clk 0]
foreach clock [expr {$modelled ? {clk_acq clk_rd clk_ring} : {}}] {
    set period [dict get $periods $clock]
    set queue [list [list [[$block findBTerm $clock] getNet] 1.0]]
    while {[llength $queue]} {
        set next {}
        foreach entry $queue {
            lassign $entry net share
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin_name [[$iterm getMTerm] getName]
                set pin [sta::find_pin [$inst getName]/$pin_name]
                if {$pin eq "NULL" || $pin eq ""} continue
                set_power_activity -pins $pin -density [expr {2.0 / $period * $share}] -duty 0.5
                if {![dict exists $clock_cells [$inst getName]]} continue
                set master [[$inst getMaster] getName]
                if {[regexp {__mux2} $master] && $pin_name eq "S"} continue
                set pass $share
                if {[regexp {clkp} $master]} {
                    if {$pin_name ne "CLK"} continue
                    set open 0.0
                    foreach enable {GATE SCE} {
                        lassign [get_property [sta::find_pin [$inst getName]/$enable] activity] density duty
                        set open [expr {max($open, $duty)}]
                    }
                    set pass [expr {$share * $open}]
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set_power_activity -pins [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] \
                        -density [expr {2.0 / $period * $pass}] -duty 0.5
                    lappend next [list [$output getNet] $pass]
                }
            }
        }
        set queue $next
    }
}

# units: a named cell belongs to the unit of its name; a cell of synthesis or layout with a number
# for a name belongs to the unit of the first named register or port that it drives
proc unit_of_name {name} {
    if {[string match spare_* $name]} { return spares }
    if {[regexp {^(u_[a-z_]+(\[\d+\])?)(\.u_[a-z_]+(\d+)?)?} $name -> unit]} { return $unit }
    if {[regexp {^(pt|cor|smp)_[a-z_]+} $name match]} { return "ports [lindex [split $match _] 0]" }
    return ""
}
set unit_cache [dict create]
proc unit_of {inst} {
    global unit_cache
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} { return $unit }
    set frontier [list $inst]
    set seen [dict create [$inst getName] 1]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach cell $frontier {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set net [$output getNet]
                foreach bterm [$net getBTerms] {
                    set unit [unit_of_name [$bterm getName]]
                    if {$unit ne ""} { return $unit }
                }
                foreach sink [$net getITerms] {
                    set load [$sink getInst]
                    if {[dict exists $seen [$load getName]]} continue
                    dict set seen [$load getName] 1
                    set unit [unit_of_name [$load getName]]
                    if {$unit ne ""} { return $unit }
                    lappend next $load
                }
            }
        }
        set frontier $next
    }
    return "other"
}

# groups
proc group_of {inst master} {
    global clock_cells
    if {[$master isBlock]} { return macros }
    if {[dict exists $clock_cells [$inst getName]]} { return "clock network" }
    set name [$master getName]
    if {[$master isSequential]} { return registers }
    if {[regexp {__(dlygate|dlymetal|clkdlybuf)} $name] || [string match hold* [$inst getName]]} { return "hold and delay cells" }
    if {[regexp {__(buf|inv|clkbuf|clkinv)_} $name]} { return "buffers and inverters" }
    return "combinational logic"
}

set scene [sta::cmd_scene]
set by_group [dict create]
set by_unit [dict create]
set by_unit_group [dict create]
set registers {}
set macros {}
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK}} continue
    set cell [sta::find_instance [$inst getName]]
    lassign [sta::instance_power $cell $scene] internal switching leakage power
    set group [group_of $inst $master]
    if {$group eq "registers"} { lappend registers [list $inst $cell $internal] }
    if {$group eq "macros"} { lappend macros [list $inst $cell $internal $switching $leakage] }
    set unit [expr {$group eq "clock network" ? "clock network" : $group eq "macros" ? "macros" : [unit_of $inst]}]
    dict set by_unit_group $unit $group [expr {([dict exists $by_unit_group $unit $group] ? [dict get $by_unit_group $unit $group] : 0.0) + $power}]
    dict set by_group $group [expr {([dict exists $by_group $group] ? [dict get $by_group $group] : 0.0) + $power}]
    dict set by_unit $unit [expr {([dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0.0) + $power}]
    set total [expr {$total + $power}]
}

# The internal power that a register spends on its clock pin alone, with its data and outputs held
# still, is the register clock pin group; the rest stays with the registers.
set clock_pins 0.0
foreach entry $registers {
    lassign $entry inst cell internal
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK GATE_N}} continue
        set_power_activity -pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] -density 0 -duty 0
    }
}
foreach entry $registers {
    lassign $entry inst cell internal
    set clock_pins [expr {$clock_pins + [lindex [sta::instance_power $cell $scene] 0]}]
}
dict set by_group "register clock pins" $clock_pins
dict set by_group registers [expr {[dict get $by_group registers] - $clock_pins}]

# Macros by port: a clock pin's share is the internal power that the macro loses when that pin
# alone stands still. The Liberty charges the same energy on each edge whatever the select.
set macro_rows {}
set macro_parts [dict create clk0 0.0 clk1 0.0 outputs 0.0 leakage 0.0]
foreach entry $macros {
    lassign $entry inst cell internal switching leakage
    set row [list [string map {\\ {}} [$inst getName]]]
    foreach port {clk0 clk1} {
        lassign [get_property [sta::find_pin [$inst getName]/$port] activity] density duty origin
        lappend row $density $duty
    }
    lappend macro_rows $row
}
foreach port {clk1 clk0} {
    foreach entry $macros {
        set_power_activity -pins [sta::find_pin [[lindex $entry 0] getName]/$port] -density 0 -duty 0
    }
    set index 0
    foreach entry $macros {
        lassign $entry inst cell internal switching leakage
        set still [lindex [sta::instance_power $cell $scene] 0]
        dict set macro_parts $port [expr {[dict get $macro_parts $port] + $internal - $still}]
        lset macros $index 2 $still
        lset macro_rows $index end+1 [expr {($internal - $still) * 1e3}]
        incr index
    }
}
foreach entry $macros {
    lassign $entry inst cell internal switching leakage
    dict set macro_parts outputs [expr {[dict get $macro_parts outputs] + $internal + $switching}]
    dict set macro_parts leakage [expr {[dict get $macro_parts leakage] + $leakage}]
}
set macro_limit [expr {[llength $macros] * $macro_limit_mw * 1e-3}]

set report [open $::env(POWER_REPORT) w]
puts $report "stage $::env(POWER_STAGE) at tt, parasitics [expr {$::env(POWER_SPEF) eq "" ? "estimated from placement" : $::env(POWER_SPEF)}]"
puts $report "activity $::env(POWER_ACTIVITY): $annotated of $pins pins, clock pins $::env(POWER_CLOCKS)"
puts $report [format "total %.3f mW, macros' Liberty included, without the limits' macro figure" [expr {$total * 1e3}]]
puts $report [format "total %.3f mW with the limits' macro figure, %.3f mW a macro" [expr {($total + $macro_limit) * 1e3}] $macro_limit_mw]
puts $report "group"
foreach group {"clock network" "register clock pins" registers "combinational logic" "buffers and inverters" "hold and delay cells"} {
    set value [expr {[dict exists $by_group $group] ? [dict get $by_group $group] : 0.0}]
    puts $report [format "  %-24s %8.3f mW" $group [expr {$value * 1e3}]]
}
foreach {part label} {clk0 "macros, port 0 clock" clk1 "macros, port 1 clock" outputs "macros, outputs" leakage "macros, leakage"} {
    puts $report [format "  %-24s %8.3f mW" $label [expr {[dict get $macro_parts $part] * 1e3}]]
}
puts $report [format "  %-24s %8.3f mW" "limits' macro figure" [expr {$macro_limit * 1e3}]]
set columns {registers "combinational logic" "buffers and inverters" "hold and delay cells"}
puts $report [format "%-26s %9s %9s %9s %9s %9s" unit total registers logic buffers hold]
foreach {unit value} [lsort -stride 2 -index 1 -real -decreasing $by_unit] {
    set line [format "  %-24s %9.3f" $unit [expr {$value * 1e3}]]
    foreach group $columns {
        set part [expr {[dict exists $by_unit_group $unit $group] ? [dict get $by_unit_group $unit $group] : 0.0}]
        append line [format " %9.3f" [expr {$part * 1e3}]]
    }
    puts $report $line
}
puts $report "units in mW; a unit's registers include their clock pins"
puts $report [format "%-26s %9s %6s %9s %6s %9s %9s" macro clk0 duty clk1 duty "clk0 mW" "clk1 mW"]
foreach row [lsort -dictionary -index 0 $macro_rows] {
    lassign $row name density0 duty0 density1 duty1 power1 power0
    puts $report [format "  %-24s %9.4f %6.3f %9.4f %6.3f %9.3f %9.3f" $name \
        [expr {$density0 * 1e-9}] $duty0 [expr {$density1 * 1e-9}] $duty1 $power0 $power1]
}
puts $report "macro clock pins in transitions a ns and duty, as the power was computed with"
close $report
