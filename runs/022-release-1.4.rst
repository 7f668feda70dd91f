Run 22: release 1.4, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran in a clean clone of
e86169c with an empty build folder, with the layout at the pinned 8 threads
and the sign-off at 14, and built and signed off release 1.0, then 1.1, then
the 90 MHz grade, then the power revision with its macro clock gates
(sign-off 1.6d). It took 2 hours 50 minutes (10,186 s), from 00:16 to 03:06. A first release run at 8ec8401 was
stopped after two minutes, when the second sign-off of run 21 showed the
clock slew at tt over the 140 ps kept. CI (``.ci/run``, a clean clone of
8ec8401, empty HOME) passed in 1,019 s. The commits after it change only the
revision's tree stage, which CI does not run, and the documents.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pkd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pkd_90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pkd_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check and bad case passed, and make exited 0:
utilization, clocks on both extractions, the hold share, scan shift through
every chain, the floorplan and scan rules, the hand-off read-back, the LEF of
the grade and of the revision against 1.0's, the spares and their bad cases,
the power split of 1.1 and of the revision with the macros by port, the
equivalence of the revision's netlist (macro clock pins moved ahead of their
gates) with 1.1's RTL and its broken copies, the proofs of the macro clock
gates and their three refused copies, the copy without the closing edge,
the gate enable slack, the macro pins' latency, the bank duty with its bad
table, the four-state check and the white-box count of each source copy, and
the verdict checks with their bad cases. ``runs/signoff.csv`` is the file
that ``--record`` wrote.

Final DEFs
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Build
     - md5 of the final DEF
   * - 1.0 (``build/pkd/18_eco_shift.def``)
     - 0bc943ca45af94a64207c92e02b00264, as released
   * - 1.1 (``build/eco/21_eco_shift.def``)
     - 8c1b2366c9150b430aeb19a236a6de23, as released
   * - 1.2 (``build/pkd_90/18_eco_shift.def``)
     - 5e17c6e14418d26ac49ed9c9d6922fbc, as released
   * - 1.4 (``build/pkd_lp/18_eco_shift.def``)
     - 0d8991ffc1c3a639d1a19e4ec800a3c5, the layout of run 21's partial sign-off

Release 1.4 beside release 1.3
------------------------------

Sign-off's extraction; 1.3's figures are those of run 20. The flow's figures,
the split by port and unit, the gain by phase, the stage slack, the worst
paths and what failed or went unchecked are in run 21.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3
     - 1.4
   * - Power at the workload
     - 107.54 mW, open
     - 90.76 mW (macros' 34.38 mW an estimate)
   * - Setup, func at ss / tt / ff
     - +2.087 / +5.083 / +5.483 ns
     - +2.907 / +5.174 / +5.556 ns
   * - Setup, shift at ss / tt / ff
     - +1.579 / +6.894 / +9.083 ns
     - +1.065 / +6.842 / +9.110 ns
   * - Hold, func at ss / tt / ff
     - +0.483 / +0.195 / +0.094 ns
     - +0.310 / +0.160 / +0.098 ns
   * - Hold, shift at ss / tt / ff
     - +0.360 / +0.193 / +0.094 ns
     - +0.465 / +0.202 / +0.098 ns
   * - Skew figure (all trees in shift)
     - 0.530 ns
     - 0.566 ns
   * - Clock slew at tt
     - 132.2 ps
     - 144.1 ps
   * - Static IR drop
     - 0.187% (3.4 mV)
     - 0.196% (3.5 mV)
   * - Cells, cell area, utilization
     - 36,080 synthesized, 62,434 placed; 664,117 um2; 51.64% routed
     - 36,188 synthesized, 62,760 placed; 668,745 um2; 51.72% routed

The sign-off's skew figure spans all three trees in shift and reads 0.566 ns
against the 0.6 ns goal. On the sign-off's extraction ``clk_acq`` insertion
with derates is 3.207, 1.778 and 1.181 ns at ss, tt and ff and the skew of
every domain at most 0.450 ns (own clock check), against 3.230, 1.807, 1.226
and 0.457 ns in run 20. The clock slew at tt is 144.1 ps at a gate copy of
the segment table, within the 150 ps limit and over the 140 ps that the
trees keep. Coverage is 98.852% of lines and 98.408% of branches, and the
mutants 27 of 30 and 19 of 20, with survivors 0, 2, 26 and 95 as in 1.3.

The run took 36 minutes longer than run 20 for the same four builds. It was
not timed by stage.
