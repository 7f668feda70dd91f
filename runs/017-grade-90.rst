Run 17: the 90 MHz grade, first layout and its sign-offs
========================================================

The grade (``pkd_90``) was built from release 1.1's patched sources with
``clk_acq`` at 11.111 ns, at the pinned 8 threads, in the working tree, and
signed off twice with ``signoff/pkd_90.toml`` (sign-off 1.6d). The first
sign-off ran on the layout of bfa3fbf, the second on that of 9fffdba, whose
final DEF has md5 5e17c6e14418d26ac49ed9c9d6922fbc. Figures are from the
second unless the first is named, and the flow's own are read on the
extraction of each stage (``make grade-stage-slack``, ``make grade-checks``).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Step
     - What it showed
     - What followed
   * - Synthesis at 11.111 ns
     - 36,892 cells and 10,015 registers, against 35,057 cells for 1.1 at
       13.333 ns. The synthesis estimate met the period with 1 ps to spare.
     - Placement with the floorplan, bank, pin, tap and grid scripts of 1.0.
   * - Detailed placement, word flag traced first
     - Worst functional slack at ss +1.470 ns with ideal clocks, on a bank
       queue's write pointer. ``u_correct.rounded[11][0]`` to
       ``u_correct.word_high`` +2.093 ns through six ``fa_1`` carry stages.
     - No RTL change: the flag's path closes by placement and sizing.
   * - Port trees
     - The stage stopped: ``Error: port_trees.tcl, 152 _32820_ takes
       rst_acq_n inverted``. Synthesis at the new period feeds the bypass
       mux of the ``rst_acq_n`` synchronizer from an inverter on the pin.
     - a9dedc2: such a load gets an inverter of its own, driven by the
       tree. One load of ``rst_acq_n`` in the grade, none in 1.0 or 1.1.
   * - Routing and the three ECO stages
     - Functional setup at ss +1.262 ns, shift +0.670 ns before the last
       ECO, ``clk_acq`` insertion at ss 3.285 ns, no overflow, no DRC.
     - First sign-off.
   * - First sign-off (bfa3fbf)
     - ``electrical`` failed on 12 pins at 0.505 ns of slew at ss, in both
       modes, all on ``scan_en_buffer_0_454``, a held leaf of the
       ``scan_en`` tree among the aligner's registers. ``gatesim`` failed on
       a case file that was missing because the patched source copy was
       remade by another make call while the run read it. ``record`` failed
       for want of rows of the grade.
     - 9fffdba: held port-tree buffers sized up where their net passes
       0.4 ns. Nine ``buf_4`` became ``buf_6``, and no such net is over
       0.388 ns on the flow's extraction.
   * - Second sign-off (9fffdba)
     - 30 checks passed. Only ``record`` failed, since the grade had no
       rows in ``runs/signoff.csv``.
     - The release run records them (run 18).

The ``scan_en`` nets carry the constant of each mode's case analysis, so
the flow's repairs read no slew on them. Read with the case analysis lifted,
the net of ``scan_en_buffer_0_454`` had 0.540 ns on the flow's extraction,
against the sign-off's 0.505. The lower two levels of the port trees are
held from every repair, so the ECO stage's own repair could not reach it.

Functional setup by stage
-------------------------

Worst functional setup slack at ss after each stage, with 5% OCV and 0.4 ns
of uncertainty. Detailed placement has ideal clocks, the later stages
propagated clocks. Stages up to global routing are read on placement
estimates, and detailed routing on the extraction of the fill stage, which
adds no wire.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Worst (ns)
     - Word flag (ns)
     - Parasitics
   * - ``9_place_detail``
     - 55,539
     - +1.470
     - +2.093
     - placement
   * - ``10_cts``
     - 57,667
     - +1.512
     - +1.968
     - placement
   * - ``10_port_trees``
     - 57,783
     - +1.512
     - +1.968
     - placement
   * - ``11_hold``
     - 57,934
     - +1.512
     - +1.968
     - placement
   * - ``12_hold_shift``
     - 58,250
     - +1.512
     - +1.968
     - placement
   * - ``13_route_global``
     - 58,608
     - +1.512
     - +1.968
     - placement
   * - ``14_route_detail``
     - 58,858
     - +1.262
     - +1.660
     - extracted
   * - ``15_fill``
     - 58,858
     - +1.262
     - +1.660
     - extracted
   * - ``16_eco_skew``
     - 58,873
     - +1.262
     - +1.820
     - extracted
   * - ``17_eco_func``
     - 59,027
     - +1.262
     - +1.821
     - extracted
   * - ``18_eco_shift``
     - 59,798
     - +1.262
     - +1.821
     - extracted

No stage loses functional slack on the same parasitics. The shift-mode
stage, which took 1.5 ns from 1.0 (run 15), now leaves the worst path and
the word flag as they were, because its setup repair may no longer size
down. The step at detailed routing is the move from placement estimates to
extracted wires. Global routing read +1.198 ns on its own routes.

The five worst functional setup paths at ss on the final stage:

.. code-block:: none

   slack    start_unit   end_unit     startpoint -> endpoint
   +1.262   u_pyramid    u_router     u_pyramid.u_level0.word_banks[4]$_DFF_PP0_/Q -> u_router.g_bank[4].u_queue.occupancy[2]$_DFF_PP0_/D
   +1.264   u_config     u_correct    u_config.gain[45]$_DFF_PP0_/Q -> u_correct.product_high[5][10]$_DFF_P_/D
   +1.286   u_pyramid    u_router     u_pyramid.u_level1.word_banks[3]$_DFF_PP0_/Q -> u_router.g_bank[3].u_queue.write_pointer[1]$_DFF_PP0_/D
   +1.340   u_pyramid    u_router     u_pyramid.u_level1.word_banks[0]$_DFF_PP0_/Q -> u_router.g_bank[0].u_queue.write_pointer[2]$_DFF_PP0_/D
   +1.343   u_pyramid    u_router     u_pyramid.u_level1.word_banks[0]$_DFF_PP0_/Q -> u_router.g_bank[0].u_queue.occupancy[2]$_DFF_PP0_/D

The queue paths are the enqueue lanes of the pyramid's level words into the
bank queues. The second is the correction's multiplier from the live gain.
The worst shift path at ss is ``rst_acq_n`` to ``u_publish.level_gray[79]``
through the synchronizer bypass, at +0.838 ns against the 11.111 ns bound.

Before and after
----------------

Release 1.1 is run 16 (2610b1f). The grade is this run's second sign-off.
Sign-off figures are on its own extraction, and the clock figures on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 13.333 ns
     - 1.2 at 11.111 ns
   * - Setup, func at ss / tt / ff (ns)
     - +1.140 / +5.159 / +5.526
     - +1.334 / +2.788 / +3.211
   * - Setup, shift at ss / tt / ff (ns)
     - +4.805 / +8.687 / +10.266
     - +0.838 / +5.569 / +7.464
   * - Hold, func at ss / tt / ff (ns)
     - +0.408 / +0.189 / +0.099
     - +0.425 / +0.189 / +0.086
   * - Hold, shift at ss / tt / ff (ns)
     - +0.472 / +0.199 / +0.099
     - +0.426 / +0.189 / +0.086
   * - Hold cells, area, share
     - 1,521, 8,083 um\ :sup:`2`, 1.27%
     - 1,652, 8,882 um\ :sup:`2`, 1.40%
   * - Needed share, func at ss / tt / ff
     - 0.43 / 0.22 / 0.27%
     - 0.03 / 0.07 / 0.37%
   * - Needed share, shift at ss / tt / ff
     - 0.43 / 0.45 / 0.51%
     - 0.51 / 0.51 / 0.53%
   * - Hold cells timed in shift only, func only, both
     - 858, 1, 662
     - 914, 1, 737
   * - Sign-off skew figure, port skew (ns)
     - 0.398, 0.159
     - 0.440, 0.126
   * - Clock slew at tt (ps)
     - 137
     - 147
   * - Power, of which macros (mW)
     - 109.72, 51.76
     - 127.35, 59.87
   * - Static IR drop
     - 0.202% (3.6 mV)
     - 0.244% (4.4 mV)
   * - Cells in synthesis, placed cells, cell area
     - 35,057, 59,066, 638,704 um\ :sup:`2`
     - 36,892, 59,798, 633,523 um\ :sup:`2`
   * - Utilization at the floorplan, routed (own check)
     - 46.00%, 50.26%
     - 46.10%, 50.17%
   * - Chains
     - 1,250 to 1,255 flops
     - 1,251 to 1,252 flops
   * - Mutants, all / control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Coverage, lines / branches
     - 98.79 / 98.38%
     - 98.79 / 98.38%
   * - Workload: samples a ``clk_acq`` cycle, words a ``clk_rd`` cycle,
       latency, lost words
     - 16, 1, 3, 0
     - 16, 1, 3, 0

Insertion and skew by domain and corner are read by the project's clock
check on the flow's extraction and on the sign-off's, 1.1's from run 16.

.. list-table:: Insertion with derates and skew without, flow / sign-off extraction (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - 1.1 insertion
     - 1.2 insertion
     - 1.1 skew
     - 1.2 skew
   * - ``clk_acq``
     - ss
     - 3.347 / 3.241
     - 3.285 / 3.217
     - 0.427 / 0.398
     - 0.454 / 0.441
   * - ``clk_acq``
     - tt
     - 1.839 / 1.828
     - 1.813 / 1.826
     - 0.216 / 0.209
     - 0.217 / 0.236
   * - ``clk_acq``
     - ff
     - 1.238 / 1.236
     - 1.202 / 1.228
     - 0.152 / 0.150
     - 0.129 / 0.157
   * - ``clk_rd``
     - ss
     - 2.990 / 3.010
     - 2.995 / 3.102
     - 0.436 / 0.331
     - 0.331 / 0.415
   * - ``clk_rd``
     - tt
     - 1.603 / 1.636
     - 1.651 / 1.727
     - 0.211 / 0.157
     - 0.199 / 0.247
   * - ``clk_rd``
     - ff
     - 1.057 / 1.080
     - 1.080 / 1.150
     - 0.135 / 0.104
     - 0.113 / 0.161
   * - ``clk_ring``
     - ss
     - 2.767 / 2.797
     - 2.706 / 2.696
     - 0.209 / 0.200
     - 0.147 / 0.145
   * - ``clk_ring``
     - tt
     - 1.502 / 1.540
     - 1.462 / 1.474
     - 0.102 / 0.101
     - 0.073 / 0.071
   * - ``clk_ring``
     - ff
     - 0.999 / 1.028
     - 0.970 / 0.980
     - 0.068 / 0.068
     - 0.048 / 0.046

Power, the macros' part of it and every path through a bank rest on the
typical-only SRAM Liberty and are estimates. The grade's power counts each
macro at 3.6 mW and runs the workload at 11.111 ns. The ``clk_acq``
insertion at ss keeps 0.215 ns of the 3.5 ns on the flow's extraction and
0.283 ns on the sign-off's. Every own check passed on the final stage:
utilization, clocks on both extractions, scan shift through all eight
chains, hold share, floorplan and scan rules, the hand-off read-back, the
LEF against 1.0's with its bad case, and the four-state check and white-box
run at 11.111 ns.

Pictures
--------

.. image:: ../doc/images/placed_90.png

The placed grade with its units in colour (flow/picture.py): input
registers and correction at the west end of the band, aligner and trees,
the pyramid and bank queues under the banks, and the segment table east of
them, as in release 1.0.

.. image:: ../doc/images/routed_90.png

The routed grade from its GDS (met2 red, met3 green, met4 blue, met5
violet).

Open and unchecked
------------------

- Mutant 24 (``u_pyramid.u_level5.g_upper.roots_in[8]`` stuck at 0)
  survives at 11.111 ns. At 13.333 ns the ``resets`` run catches it at its
  check after the frame sent during the ring reset (``level 5 count 1,
  expected 2``). That frame lasts a fixed number of ``clk_ring`` cycles
  while samples stream, so the number of words before the check follows
  the ``clk_acq`` period, and with the mutant on the same run passes at
  11.111 ns (both read with the sign-off's mutant build of this run). Why
  no other check of the twelve runs sees it was not traced. The bench is
  locked for the grade, so the survivor is listed and not answered with a
  test. Survivors 0, 90, 92 and 97 are those of 1.1.
- The patched bench's ``restart`` run fails in the four-state simulator at
  11.111 ns as at 13.333 ns (three "the reads never showed the restart and
  then armed"), because its status watch gets no read there. It passes in
  Verilator, which the sign-off runs.
- 914 hold cells are timed in shift only (858 in 1.1), on D pins of scan
  flops whose functional paths cross domains.
- The ``rst_acq_n`` order of the count copies keeps 8.9 ns at 50 MHz
  ``clk_rd`` (26.7 ns at 75 MHz). It rests on the count of edges in the
  plan, and no simulation places the two clock trees' difference in it.
- The first sign-off's ``gatesim`` failure was not a design fault, and the
  second passed, but the hazard stays: a make call that remakes
  ``build/eco/src`` while a sign-off of 1.1 or the grade reads it breaks
  that sign-off.
