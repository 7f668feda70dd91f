Run 2: queue depth from the first synthesis
===========================================

``QUEUE_DEPTH`` is set after the first synthesis to the legal depth that
comes nearest the planned 36,000 cells. The model's occupancy table makes
6 the smallest legal depth (see the plan, Queue sizing).

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area (um\ :sup:`2`, with SRAM)
   * - 6
     - 35,059
     - 10,013
     - 2,668,436
   * - 7
     - 38,797
     - 10,347
     - 2,694,015
   * - 8
     - 38,118
     - 10,689
     - 2,702,981

Depth 7 costs more than depth 8, because its slot arithmetic is not a power
of two. Depth 6 is 941 cells under the plan and was taken (commit f847b57).
It leaves no margin over the worst occupancy found, 6 words at R0 = 2, so
six more seeds of the occupancy search were run. None found more than 6.
The occupancy rests on a search and not a proof, so the drop events and
the overflow flag stay in the status word.
