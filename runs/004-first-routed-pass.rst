Run 4: first pass to GDS and the first whole sign-off
=====================================================

Commits f6f929e to dbf7e08. The trial netlist at ``QUEUE_DEPTH`` 6 (35,044
cells after synthesis) was taken through hold repair, routing, fill and the
GDS for the first time, and the sign-off command ran on the routed DEF and
the GDS in both modes at every corner.

Global-route overflow
---------------------

The first global route, on the clock-tree trial and the placement of run 3
(density 0.60), overflowed on met1 and met3 in the middle of the band. The
overflowed edges sat over the queue logic and at the mouth of the channel
between banks 5 and 6, where the south read capture had been placed.

.. code-block:: none

   met1            429767        137785           32.06%             4 /  0 / 878
   met3            589252        204926           34.78%             2 /  0 / 363
   Total          2200063        581409           26.43%             6 /  3 / 1764

The cells fill about a fifth of the core outside the banks, so placement
was spread. The density target went to 0.45, every cell keeps one free site
on each side, and soft blockages keep the channels between banks free. The
layer adjustments were lowered once the placement was spread.

.. list-table::
   :header-rows: 1

   * - Placement
     - Adjustments met1 to met4
     - Overflow (tracks)
     - Setup WNS at ss (ns)
   * - density 0.60
     - 0.60, 0.45, 0.20, 0.15
     - 1,764
     - +2.30
   * - density 0.60
     - 0.35, 0.30, 0.15, 0.10
     - 283
     - +2.36
   * - density 0.45, channel blockages
     - 0.35, 0.30, 0.15, 0.10
     - 99
     - +1.89
   * - and one free site beside each cell
     - 0.35, 0.30, 0.15, 0.10
     - 93
     - +2.42
   * - and queue fences at the write ports, readout in the north strip
     - 0.35, 0.30, 0.15, 0.10
     - 21,025, route stopped
     -
   * - queue fences, south capture in the south strip
     - 0.35, 0.30, 0.15, 0.10
     - 4,805
     - -1.10
   * - south capture in the south strip only
     - 0.30, 0.25, 0.15, 0.10
     - 21
     - -0.83 (clk_rd)
   * - no strip or queue fences
     - 0.20, 0.25, 0.10, 0.10
     - 1
     - +2.42
   * - and the leaf-driver clock tree
     - 0.20, 0.25, 0.10, 0.10
     - 0
     - +3.55

The fences that the plan suggests did not serve. With the readout and the
``clk_rd`` count synchronizers in the 60 um north strip, 1,235 nets had to
cross its edge, because the counts come from the band. With every queue in a
strip along its bank, the enqueue wires of all six level streams ran to
every strip. With the south capture in the south strip, its 4:1 mux spread
outside the 65 um strip and ``clk_rd`` missed by 0.83 ns. The layout scripts
say so where the fences would stand.

Clock trees
-----------

The trial tree left each gated entry three levels deeper than the free
registers. The stage that replaced it builds every tree down to leaf drivers,
with a copy of the clock gate among each gated cluster (see the plan's
clock-tree section).

.. list-table:: Estimated after the tree, at ss
   :header-rows: 1

   * - Figure
     - Trial
     - Leaf drivers
   * - clk_acq insertion (ns)
     - 4.39
     - 3.38
   * - clk_acq skew (ns)
     - 1.84
     - 0.46
   * - clk_rd skew (ns)
     - 1.78
     - 0.38
   * - clk_ring skew (ns)
     - 1.53
     - 0.16
   * - Hold buffers, all later stages
     - about 2,900
     - about 1,100

First whole sign-off
--------------------

The first whole run took 24 minutes and ended ``SIGNOFF FAIL``. Lock,
design, size, bench, coverage, mutants, placement, grid, macros, corners,
constrained, exceptions, sdc, routing, drc, lvs and goals passed. These
failed:

.. code-block:: none

   error run: yosys exited with 1: .../layout/final.v:150012: ERROR: Cannot add cell
     `\clk_acq_leaf_0' because a signal with the same name was already created
   fail hold/func/ff_n40C_1v95: -0.008422 ns (at least 0), u_tree.level_two_held[106]$_DFF_P_/Q
     to u_tree.pairs2[106]$_DFF_P_/D; 3 of 21217 endpoints miss, by 0.01538 ns in all
   fail slew/func/tt_025C_1v80: 156.02 ps (at most 150), u_table.g_entry[17].word1[0]$_DFF_P_/CLK
   fail nets: 9 nets break an antenna rule: _01596_ on met4 at rebuffer36228/A (ratio 3344.53,
     at most 3308.48), ...
   fail slew/func/ss_100C_1v60: 1738 pins over; worst u_pyramid.u_level1.word_banks[4]$_DFF_PP0_/SCE
     1.369 ns (at most 0.5)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: rd_req_valid, rst_rd_n

The netlist fault stopped rtl, structure, crossings, equiv, gatesim, power
and ir, and left the leaf clock nets without parasitics. Each miss got its
cause fixed:

- Leaf clock nets took their driver's name. They now end in ``_clock``.
- The hold misses at ff came from the step between estimated and extracted
  wires. A scripted ECO stage now repairs hold on the routed database with
  its extracted parasitics at every corner and routes only the nets of the
  changed cells again.
- The antenna count of the sign-off found nine met4 nets up to 4% over where
  the router's own count found none. Nets within 10% of their limit now get
  diodes and a second routing pass.
- ``scan_en`` is constant under case analysis in both modes, so the
  electrical repair left its tree alone. The case is lifted for that repair.
- Every port now gets a buffer.
- The clock-pin slew at tt was mended in the tree stage, whose leaf drivers
  no longer fall below the size their load needs.

Not checked in this run: the record check, which needs a recorded run.
