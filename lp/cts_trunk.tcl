# a tap buffer on a net, driving the given leaf drivers
proc add_tap {clock master net x y leaves} {
    set name ${clock}_tap_[llength $::taps($clock)]
    set tap [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_cell $tap $x $y
    [$tap findITerm A] connect $net
    set output [new_clock_net $name]
    [output_term $tap] connect $output
    foreach leaf $leaves {
        set input [$leaf findITerm [expr {[$leaf findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        $input disconnect
        $input connect $output
    }
    lappend ::taps($clock) $tap
}

# clk_acq trunk along the band, a clkinv_16 after the root mux feeding one for each half, because
# one driver of the whole 2.4 mm (0.55 pF) gave 0.8 ns edges at ss against 0.5, and an inverter
# drives a half in 0.3 to 0.45 ns where a clkbuf_16 takes 0.6 to 0.7
lassign [bank_band] band_low band_high
set trunk_y [expr {($band_low + $band_high) / 2}]
set west [$core xMin]
# the root mux takes the larger size to drive the 38 fF input of the first inverter
$mux(clk_acq) swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
set inverter [$db findMaster sky130_fd_sc_hd__clkinv_16]
set driver [odb::dbInst_create $block $inverter clk_acq_trunk_driver]
place_cell $driver $west $trunk_y
[$driver findITerm A] connect $root(clk_acq)
set feed [new_clock_net clk_acq_trunk]
[$driver findITerm Y] connect $feed

# taps of at most 38 register leaf drivers and 120 um from the west, so that the trees below come
# out about equally deep and the dense table region gets narrow taps; 35 in release 1.0, but the
# revision's clock gates add leaf drivers, and 59 taps put 0.53 to 0.55 ns edges on the trunk at ss
set shares {}
set share {}
set registers [lmap leaf $leaves(clk_acq) { expr {$leaf in $macro_leaves(clk_acq) ? [continue] : $leaf} }]
foreach entry [lsort -integer -index 1 [lmap leaf $registers { list $leaf [lindex [$leaf getLocation] 0] }]] {
    if {[llength $share] >= 38 || ([llength $share] && [lindex $entry 1] - [lindex $share 0 1] > 120 * $dbu)} {
        lappend shares $share
        set share {}
    }
    lappend share $entry
}
lappend shares $share

# each bank column gets a tap of its own, because a bank clock pin 430 um off the trunk made its
# tap the latest by 0.1 to 0.2 ns
set columns {}
foreach leaf $macro_leaves(clk_acq) {
    dict lappend columns [lindex [$leaf getLocation] 0] [list $leaf [lindex [$leaf getLocation] 0]]
}
lappend shares {*}[dict values $columns]

# tap spots from the west, each at its share's middle leaf
set spots {}
set sorted {}
foreach entry [lsort -integer -index 0 [lmap share $shares { list [lindex $share [expr {[llength $share] / 2}] 1] $share }]] {
    lappend spots [lindex $entry 0]
    lappend sorted [lindex $entry 1]
}
set shares $sorted

# The halves meet where their loads, wire at 0.215 fF/um and 3 fF a tap, come out equal, the east
# half's counted 5% heavier, because its inverter hangs on the feed itself and its far taps were
# the slower ones.
set east [lindex $spots end]
set middle [expr {($west + $east) / 2}]
set balance Inf
for {set count 1} {$count < [llength $spots]} {incr count} {
    set x [expr {([lindex $spots $count-1] + [lindex $spots $count]) / 2}]
    set west_load [expr {0.215 * ($x - $west) / $dbu + 3.0 * $count}]
    set east_load [expr {1.05 * (0.215 * ($east - $x) / $dbu + 3.0 * ([llength $spots] - $count))}]
    if {abs($west_load - $east_load) < $balance} {
        set balance [expr {abs($west_load - $east_load)}]
        set middle $x
    }
}
foreach half {west east} x [list $west $middle] {
    set inst [odb::dbInst_create $block $inverter clk_acq_trunk_$half]
    place_cell $inst $x $trunk_y
    [$inst findITerm A] connect $feed
    set segment($half) [new_clock_net clk_acq_trunk_$half]
    [$inst findITerm Y] connect $segment($half)
}

# The west half's inverter takes its clock from a clkinv_4 of its own beside the root, so that
# its 38 fF input is off the feed. With it on the feed, the east half's inverter saw a 0.50 to
# 0.52 ns edge at ss on extracted wires.
set west_inverter [$block findInst clk_acq_trunk_west]
set west_driver [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkinv_4] clk_acq_trunk_west_driver]
place_cell $west_driver $west $trunk_y
[$west_driver findITerm A] connect $root(clk_acq)
set west_feed [new_clock_net clk_acq_trunk_west_feed]
[$west_driver findITerm Y] connect $west_feed
[$west_inverter findITerm A] disconnect
[$west_inverter findITerm A] connect $west_feed

# clk_acq taps
set taps(clk_acq) {}
foreach share $shares x $spots {
    add_tap clk_acq sky130_fd_sc_hd__clkbuf_4 $segment([expr {$x < $middle ? "west" : "east"}]) $x $trunk_y \
        [lmap item $share { lindex $item 0 }]
}
puts "clk_acq taps: [llength $taps(clk_acq)]"

# clk_rd taps for the registers, the north ports and the south ports, which span the width and
# reach 1.8 mm south of the pin, so that each tree can be matched to the others
set taps(clk_rd) {}
set groups [dict create registers {} north {} south {}]
foreach leaf $leaves(clk_rd) {
    if {$leaf ni $macro_leaves(clk_rd)} {
        dict lappend groups registers $leaf
    } elseif {[lindex [$leaf getLocation] 1] < $band_low} {
        dict lappend groups south $leaf
    } else {
        dict lappend groups north $leaf
    }
}
lassign [$mux(clk_rd) getLocation] x y
dict for {group members} $groups {
    add_tap clk_rd sky130_fd_sc_hd__clkbuf_8 $root(clk_rd) $x $y $members
}
global_connect
detailed_placement

# The trunk's nets keep the default rule. On twice the width and three times the spacing, as in
# release 1.0, they changed track at every met4 stripe of the grid (about 220 vias and 890 ohm on
# the feed alone), and on the revision's first layout the feed gave the east half's inverter a
# 0.5045 ns edge at ss on the sign-off's extraction, against 0.5. On the default rule the worst
# trunk edge at ss on the flow's extraction fell from about 0.52 to 0.414 ns, the feed's from 0.514
# to 0.367 ns, and routed clk_acq insertion at ss from 3.39 to 3.19 ns. The scan_clk feeds keep the
# wide rule, which is defined here for them.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *3}
