# the shift-mode setup repair sees only scan_clk at 40 ns, and in release 1.0 its size-down took
# 1.5 ns from the functional adders, so here it may only upsize and buffer
set ::shift_setup_options {-skip_size_down}

# The sign-off read 0.505 ns of slew on one held scan_en leaf net of the aligner, over the SDC's
# 0.5 ns, which no repair may touch. The ECO stages size such buffers up from 0.4 ns, the 20%
# margin that their own repair keeps.
set ::port_tree_slew_ceiling 0.4
