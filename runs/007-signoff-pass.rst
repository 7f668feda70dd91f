Run 7: whole sign-off passes
============================

Commit a6b3908, with the ECO stages repairing slews and loads after their
hold repair (20% margin). The layout was rebuilt from synthesis (the stage
inputs had changed) and the whole sign-off ran with ``--record``, which
wrote ``runs/signoff.csv``. It took about 20 minutes.

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 174 s
   PASS  slack        45 of 45 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 353 s
   PASS  lvs          10 of 10 items passed, 702 s
   PASS  drc          3 of 3 items passed, 1192 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pkd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures (sign-off's extraction; SRAM figures are estimates)
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup slack, func, ss / tt / ff (ns)
     - +3.17 / +5.02 / +5.43
     - +3.17 / +5.02 / +5.43
   * - Setup slack, shift, ss (ns)
     - +2.07
     - +2.07
   * - Hold slack, both modes, ss / tt / ff (ns)
     - +0.429 / +0.205 / +0.092
     - +0.430 / +0.205 / +0.092
   * - Electrical misses at ss
     - 1 pin, 0.522 ns
     - 0
   * - Port skew, shift, ss (ns)
     - 0.326
     - 0.326
   * - Clock-pin slew at tt (ps)
     - 135
     - 135
   * - Mean clock arrival at ss: clk_acq, clk_rd, clk_ring (ns)
     -
     - 2.74, 2.99, 2.83
   * - Cell area (um\ :sup:`2`), placed cells
     - 636,284, 59,517
     - 636,856, 59,624
   * - Wire length (um), vias
     -
     - 4,514,531, 502,716
   * - Power at tt, of which macros (mW)
     - 108.2, 51.8
     - 108.2, 51.8
   * - Static drop (%)
     - 0.20
     - 0.20

The own checks on the same database with its extracted parasitics
(``make checks CHECK_STAGE=17_eco_shift``) passed, and each bad case
failed as it must:

.. code-block:: none

   ss     clk_acq    8788      8     3.182  3.030  3.50  0.445  0.60
   tt     clk_acq    8788      8     1.729  1.647  3.50  0.244  0.60
   ff     clk_acq    8788      8     1.156  1.101  3.50  0.172  0.60
   hold cells: 1308 (1030 inserted by hold repair, 278 other delay cells), 7739.9 um2,
     1.22% of standard-cell area (limit 8.0%)
   17_eco_shift       3046.12 x 1904.00 um  59624     636856    2276308  50.23%
   scan shift: PASS

The sign-off also records a clock skew figure of 0.67 ns, which it holds
to no limit. The own check reads the spread of clock arrivals in each
domain without derates, at most 0.45 ns (``clk_acq`` at ss); the two are
not the same measure, and the sign-off's figure is not checked against the
specification's 0.6 ns.

Not run: the record comparison (this run wrote the record), and a
rebuild from a clean checkout, which follows as the next run.
