# the shift-mode setup repair sees only scan_clk at 40 ns, and in release 1.0 its size-down took
# 1.5 ns from the functional adders, so here it may only upsize and buffer
set ::shift_setup_options {-skip_size_down}

# held port-tree buffers are sized up from 0.4 ns of slew, the 20% margin of their own repair
set ::port_tree_slew_ceiling 0.4
