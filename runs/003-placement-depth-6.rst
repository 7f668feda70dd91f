Run 3: placement and clock tree trial at depth 6
================================================

The flow was run again at ``QUEUE_DEPTH`` 6 (commit 010b93f, 8 threads).
The outline followed the smaller netlist: 392,129 um\ :sup:`2` of cells with
the macros give a core of 3,046.6 by 1,904.0 um at 46.0%. After detailed
placement the cells take 50% of the core.

.. list-table:: Worst setup slack at ss (ns)
   :header-rows: 1

   * - Clock
     - Global placement
     - Detailed placement
   * - clk_acq
     - +2.10
     - +3.25
   * - clk_rd
     - +4.29
     - +4.10
   * - clk_ring
     - +28.95
     - +28.90

Placed timing is inside the period on every clock, so no RTL path needed
another stage.

.. list-table:: clk_acq insertion delay of the trial tree (ns)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Mean
   * - ss
     - 2.27
     - 4.18
     - 3.27
   * - tt
     - 1.28
     - 2.36
     - 1.85
   * - ff
     - 0.87
     - 1.61
     - 1.26

The latest sink at ss is a queue entry behind its clock gate
(``u_router.g_bank[3].u_queue.g_entry[3]``), and skew is 1.91 ns. Review
finding 9 stays open: the 3.5 ns limit is missed at ss by 0.68 ns, and only
on gated branches. The placement picture also shows the queues gathered in
the middle of the band rather than at their banks' write ports, which the
clock tree stage has to take up with the gated branches.

What was not run: hold at any corner, routing, and the shift mode in the
flow.
