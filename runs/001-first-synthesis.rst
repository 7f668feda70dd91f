Run 1: first synthesis and placement at depth 8
===============================================

The whole RTL at ``QUEUE_DEPTH`` 8 was synthesized at the ss corner and
taken through the flow to detailed placement and a first clock tree (commit
69b1bba, 8 threads).

Synthesis gave 38,118 cells, 10,689 of them registers, and 426,673
um\ :sup:`2` of cells besides 2,276,308 um\ :sup:`2` of SRAM. At 46% this
sized the core at 3,066.4 by 1,917.6 um. Scan was stitched into eight chains
of 1,336 and 1,337 flops with two lockup latches.

.. list-table:: Worst setup slack at ss (ns)
   :header-rows: 1

   * - Clock
     - Global placement
     - Detailed placement
     - Clock tree trial
   * - clk_acq
     - +2.21
     - +2.79
     - +2.21
   * - clk_rd
     - +4.45
     - +4.40
     - +5.92
   * - clk_ring
     - +28.55
     - +28.82
     - +27.32

The worst clk_acq path runs from the west input registers into the first
multiply stage of the correction, and the worst clk_rd path from a south
bank's read data to its capture register. Neither needed an RTL change.
Global routing estimated 3 tracks of overflow on 3 gcell edges.

The trial tree was built as a trunk along the band with the builder's tree
below it. It gave a clk_acq insertion delay of 2.24 to 4.26 ns at ss (mean
3.27), 1.26 to 2.40 at tt and 0.85 to 1.64 at ff. The late end is every
register behind a clock gate, so the 3.5 ns limit of review finding 9 is
missed at ss and skew reaches 1.84 ns. A balanced tree from the builder
alone did no better (3.43 to 4.00 ns at ss). The gated branches have to be
built and balanced on purpose, which is work for the clock tree stage.

The cell count was 2,100 over the plan, so the queue depth was revisited
(run 2).
