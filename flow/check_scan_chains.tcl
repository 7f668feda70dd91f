source flow/load.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return $port }
    }
    return ""
}

# {flop name lockups} or {port name lockups} behind a scan input, through buffers, inverter pairs,
# delay cells and lockup latches, and an error on anything else, which would carry logic or invert
proc scan_source {net} {
    set lockups {}
    set inverted 0
    set start [$net getName]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { error "scan path to $start ends on an open net" }
        set driver [driver_of $net]
        if {$driver eq ""} { error "net [$net getName] on a scan path has no driver" }
        if {[string match *dbBTerm* $driver]} {
            set kind port
            set name [$driver getName]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdf* $master]} {
            set kind flop
            set name [$inst getName]
            break
        } elseif {[string match sky130_fd_sc_hd__dlxtn_* $master]} {
            set lockups [linsert $lockups 0 [$inst getName]]
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan path to $start passes [$inst getName] ($master)"
        }
    }
    if {$depth == 64} { error "scan path to $start is longer than 64 cells" }
    if {$inverted} { error "scan path from $name to $start inverts" }
    return [list $kind $name $lockups]
}

# every scan flop's predecessor
set flops {}
set heads {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    lappend flops $name
    set domain($name) [clock_domain [$inst findITerm CLK]]
    if {$domain($name) ni {clk_acq clk_rd clk_ring}} {
        error "$name is clocked by no functional clock pin (found '$domain($name)')"
    }
    lassign [scan_source [[$inst findITerm SCD] getNet]] kind source latches($name)
    if {$kind eq "port"} {
        dict set heads $source $name
    } elseif {[info exists successor($source)]} {
        error "$source feeds the scan inputs of $successor($source) and $name"
    } else {
        set successor($source) $name
    }
}

set report [open $::env(CHAINS_REPORT) w]
puts $report "database $::env(CHECK_DB)"
set on_chains 0
set chain 0
while {[set port_term [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set port [$port_term getName]
    if {![dict exists $heads $port]} { error "$port starts no chain" }
    set flop [dict get $heads $port]
    set length 0
    set lockup_count 0
    set crossings {}
    set previous ""
    while {1} {
        incr length
        if {$previous ne "" && $domain($previous) ne $domain($flop)} {
            set latch [expr {[llength $latches($flop)] ? [join $latches($flop) ,] : "none"}]
            lappend crossings [format "crossing %d after %d from %s to %s lockup %s" \
                $chain [expr {$length - 1}] $domain($previous) $domain($flop) $latch]
        }
        incr lockup_count [llength $latches($flop)]
        set previous $flop
        if {![info exists successor($flop)]} break
        set flop $successor($flop)
        if {$length > [llength $flops]} { error "chain $chain closes on itself" }
    }
    incr on_chains $length

    lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind last lockups
    if {$kind ne "flop" || $last ne $previous} {
        error "scan_out\[$chain\] is driven by $kind $last, not by $previous, the last flop of its chain"
    }
    puts $report [format "chain %d length %d lockups %d first %s last %s" $chain $length $lockup_count \
        [dict get $heads $port] $previous]
    foreach line $crossings { puts $report $line }
    incr chain
}
puts $report "flops [llength $flops] on_chains $on_chains"
puts $report "end"
close $report
