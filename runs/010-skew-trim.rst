Run 10: clk_acq skew on the sign-off's extraction, and the skew trim
=====================================================================

Commits b3ebbb6 to bedebed. The own clock check had passed every run since
run 6 on the flow's extraction, with ``clk_acq`` skew at most 0.445 ns at ss.
The sign-off meanwhile recorded a clock skew figure of 0.67 ns, held to no
limit. Read on the sign-off's own parasitics of the run 9 database, the same
check gave:

.. code-block:: none

   ss     clk_acq    8788      8     3.193  3.041  3.50  0.619  0.60
   FAIL ss: clk_acq skew 0.619 ns over 0.6 ns, from smp_data_west[96]$_DFF_P_/CLK
     to u_table.g_entry[0].word1[13]$_DFF_P_/CLK

So the block had missed the specification's 0.6 ns at ss since run 6, and
the own check could not show it.

Cause
-----

The two extractions agreed within 6% on ordinary nets, but the sign-off read
the three ``clk_acq`` trunk nets at 1.6 to 1.9 times the flow's resistance
(1,198 against 639 ohm summed over the west half). The trunk runs on met3
with many short met4 jogs, and the platform's RC settings, which the flow
stores in the database and extracts with, give ``via3`` 0.38 ohm a cut and
``via4`` almost none. The kit's nominal technology LEF gives 3.41 and
0.38 ohm. With those figures the flow's extraction of the same database
reads the median net's resistance within 3% of the sign-off's, and
``clk_acq`` skew at ss at 0.557 ns.

The tap trees are matched on a global route, and the match made up for only
part of the trunk's delay. The west half is driven from the west end beside
the root, the east half after 1.5 mm of feed, and its taps see the clock
about 0.27 ns later at ss. The west half's registers came 0.15 to 0.2 ns
early on extracted wires.

Fix
---

- The flow takes the kit's ``via3`` and ``via4`` resistance in every stage
  and in extraction (94c88d5). The whole layout was rebuilt with it, and
  the trees came out at 0.574 ns of skew at ss on the flow's extraction.
- A new stage, ``16_eco_skew``, puts one ``clkbuf_16`` ahead of the west
  half's inverter on the filled database and routes the two nets again
  (7a9bd67). The hold ECO stages follow as ``17_eco_func`` and
  ``18_eco_shift``. The stage's own reading went from 0.574 to 0.430 ns.
- ``make signoff`` reads skew and insertion delay a second time on the
  sign-off's parasitics (b3ebbb6), and the sign-off holds its own skew
  figure to 0.6 ns as a goal (bedebed).

Results
-------

The layout was rebuilt from floorplan at bedebed (synthesis unchanged) and
``make signoff SIGNOFF_FLAGS=--record`` ran in the working tree. It ended
``SIGNOFF PASS`` (29 passed) and wrote ``runs/signoff.csv``. The sign-off's
configuration was read before the skew goal was committed, so its goals
check held four goals. The same goal passed on the same database in a run of
``--only bench,clocks,goals`` (0.493 ns, at most 0.6).

.. list-table:: Figures (sign-off's extraction unless named; SRAM figures are estimates)
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - ``clk_acq`` skew at ss, flow's extraction (ns)
     - 0.445 (0.557 with the kit's via resistance)
     - 0.422
   * - ``clk_acq`` skew at ss / tt / ff, sign-off's extraction (ns)
     - 0.619 / 0.386 / 0.290
     - 0.458 / 0.261 / 0.195
   * - Sign-off clock skew figure (ns)
     - 0.672
     - 0.493
   * - ``clk_acq`` insertion at ss / tt / ff, flow's extraction, with derates (ns)
     - 3.182 / 1.729 / 1.156
     - 3.287 / 1.812 / 1.228
   * - ``clk_acq`` insertion at ss / tt / ff, sign-off's extraction, with derates (ns)
     - 3.193 / 1.794 / 1.223
     - 3.173 / 1.781 / 1.212
   * - Port skew, ``clk_acq`` at ss (ns)
     - 0.325
     - 0.163
   * - Setup slack, func ss / tt / ff (ns)
     - +3.17 / +5.02 / +5.43
     - +3.46 / +5.03 / +5.44
   * - Setup slack, shift ss (ns)
     - +2.07
     - +2.27
   * - Hold slack, func ss / tt / ff (ns)
     - +0.430 / +0.205 / +0.092
     - +0.383 / +0.179 / +0.100
   * - Hold slack, shift ss / tt / ff (ns)
     - +0.430 / +0.205 / +0.092
     - +0.472 / +0.199 / +0.100
   * - Hold cells, share of standard-cell area
     - 1,308, 1.22%
     - 1,156, 1.10%
   * - Clock-pin slew at tt (ps)
     - 135
     - 140
   * - Cell area (um\ :sup:`2`), placed cells
     - 636,856, 59,624
     - 631,163, 58,811
   * - Power at tt, of which macros (mW)
     - 108.2, 51.8
     - 107.8, 51.8
   * - Static drop (%)
     - 0.20
     - 0.19

DRC, LVS, antennas and routing found nothing. The own checks passed on both
extractions (utilization 50.13% routed, scan shift through all eight
chains), and each bad case failed as it must. The five surviving mutants are
the same. The insertion delay on the flow's extraction grew by 0.1 ns at
ss, and the margin to 3.5 ns is 0.21 ns.

Not run: a rebuild from a clean checkout, which follows as the next run.
The ECO's delay is a single cell and not tuned per tap, and a trim per tap
would bring the spread nearer 0.39 ns at ss; that has not been tried.
