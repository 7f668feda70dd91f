source lp/pkd_lp_settings.tcl

# leaf clusters are sized with at least their half-perimeter of wire, so that no gate copy drives
# two registers far apart past the clock slew limit
set ::leaf_wire_floor 1

# lockup latches open on the clock's fall, which a clock gate delays, so they hang on free leaves
set ::lockups_on_free_leaves 1

# the routed trees' early leaves and late lockup latches matched in shift, for the skew figure
set ::shift_spread_leaves 1

# no synchronizer's first stage ends a domain in a scan chain, where it would feed a lockup latch
set ::stitch_guard_crossings 1

# the macro read clock pins join that rule, since the own clock check counts them in their domain
set ::shift_spread_macros 1
