source flow/load.tcl
load_stage 6_scan_swap

# signals on met1 to met4, met5 left to the grid
set_routing_layers -signal met1-met4 -clock met3-met4

set_cell_padding

# port buffers
buffer_ports -inputs -outputs

# the band between the bank rows, inside the banks' keep-outs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(15.0 * $dbu)}]
lassign [bank_band] band_low band_high
set band_low [expr {$band_low + $halo}]
set band_high [expr {$band_high - $halo}]

# registers behind ports, through buffers
proc port_registers {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![llength [lmap pattern $patterns { expr {[string match $pattern [$bterm getName]] ? 1 : [continue]} }]]} continue
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach term [$net getITerms] {
                    set inst [$term getInst]
                    set master [[$inst getMaster] getName]
                    set pin [[$term getMTerm] getName]
                    if {[string match sky130_fd_sc_hd__sdf* $master] && $pin in {D Q}} {
                        lappend found $inst
                    } elseif {[regexp {__(buf|inv|clkbuf)_} $master] && ![$term isOutputSignal] && [$bterm getIoType] eq "INPUT"} {
                        lappend next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                    } elseif {[regexp {__(buf|inv|clkbuf)_} $master] && [$term isOutputSignal] && [$bterm getIoType] eq "OUTPUT"} {
                        lappend next [[$inst findITerm A] getNet]
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}

proc fence {name box instances} {
    if {![llength $instances]} {
        error "fence $name holds no instance"
    }
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
}

# input registers fenced at the west end of the band and output registers level with the last bank,
# but not the logic between, which a fence left far from its inputs (-2.6 ns)
set last_bank_x [tcl::mathfunc::max {*}[lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [continue]} }]]
set inputs [port_registers {smp_* pt_in*}]
set outputs [port_registers {cor_* pt_out*}]
set east_end [expr {$last_bank_x + round(250 * $dbu)}]
set west_end [expr {[$core xMin] + round(200 * $dbu)}]
fence west_inputs [list [$core xMin] $band_low $west_end $band_high] $inputs
fence east_outputs [list $last_bank_x $band_low $east_end $band_high] $outputs
puts "fenced: [llength $inputs] input and [llength $outputs] output registers"

# soft channel blockages, because wires from the band to the north and south strips pass through
# the channels and overflowed at their mouths, while later repairs may still buffer there
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
    }
}
set channels 0
dict for {row boxes} $rows {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
        $blockage setSoft
        incr channels
    }
}
puts "channel blockages: $channels"

# a density target well under the stock one spreads the cells, which fill about a fifth of the
# space outside the banks, and keeps local routing demand low
# Power counts in the placer's own sizing and buffering, 1% of it as much as 1% of area, on
# inputs that toggle at random: at placement this took the data nets' buffers and logic from 23.7
# to 23.4 mW at the workload, for 1.7 ns of the functional slack at ss.
set_power_test -vectorless
set_opt_config -area_per_power 1
global_placement -timing_driven -routability_driven -density 0.45
global_connect

# banks: inside the core, on the manufacturing grid, clear of each other
set grid [expr {round(0.005 * $dbu)}]
set banks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$bank getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$bank getName] is off the manufacturing grid"
    }
    if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "[$bank getName] is not fixed"
    }
    foreach other $banks {
        if {$other eq $bank} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            error "[$bank getName] overlaps [$other getName]"
        }
    }
}

# supply pins on their nets, and the grid checked without the cells, which join the rails only
# once they are legal
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
check_power_grid -net vccd1 -floorplanning
check_power_grid -net vssd1 -floorplanning

estimate_parasitics -placement
report_clocks 7_place_global

save_stage 7_place_global
