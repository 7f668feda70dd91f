Run 25: release 1.5, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran in a clean clone of
9c78087 with an empty build folder, with the layout at the pinned 8 threads
and the sign-off at 14 (sign-off 1.6d). It built and signed off release 1.0,
then 1.1, the 90 MHz grade, the power revision 1.4, and last release 1.5,
the metal-only ECO on 1.4's final database. It took 3 hours
(10,788 s), from 05:10 to 08:10. For the first 45 minutes CI ran beside it
at 4 threads. CI (``.ci/run``, a clean clone of cdb569b, whose code is that
of 9c78087, empty HOME) passed in 1,697 s, and again at dec7a28 in 889 s at
8 threads alone.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pkd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pkd_90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pkd_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pkd_lp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check and bad case passed, and make exited 0. For 1.5 these were
utilization, clocks, scan shift through every chain, the floorplan and scan
rules, the LEF against 1.4's (shapes, and every byte), the clock comparison
with 1.4 on both extractions, the li1 check and its two bad cases, the paths
through the new gates, the spare check with the cells taken and its bad case,
the hand-off read-back and hold share, the four-state check and the white-box
count of the 1.5 sources with their bad copies, and the marked pictures.
``runs/signoff.csv`` is the file that ``--record`` wrote, with the rows of
``pkd_lp_eco`` added.

.. code-block:: none

   LEF PASS: build/pkd_lp_eco/handoff/pkd_top.lef equals build/pkd_lp/handoff/pkd_top.lef byte for byte
   ECO CLOCKS PASS: flow, every figure within 20 ps
   ECO CLOCKS PASS: signoff, every figure within 20 ps
   LI1 PASS: 63715 nets, li1 wires as at the start, 24 new contacts each on a li1 pin of its net
   func worst setup 5.543 ns, hold 1.924 ns
   shift worst setup 32.210 ns, hold 1.924 ns
   taken: 4 cells of 2 clusters, each driving a net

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
     - 0d8991ffc1c3a639d1a19e4ec800a3c5, as released
   * - 1.5 (``build/pkd_lp_eco/19_spare_patch.def``)
     - 29ae95d582237e32440fc63a0129623a, the layout of run 24

Release 1.5 beside release 1.4
------------------------------

Sign-off's extraction; 1.4's figures are those of run 22. The spares taken,
the nets rerouted, the flow's figures and what failed along the way are in
run 24.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4
     - 1.5
   * - Cells added, moved, removed, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 12
   * - Power at the workload
     - 90.76 mW
     - 90.76 mW (macros' 34.38 mW an estimate)
   * - Setup, func at ss / tt / ff
     - +2.907 / +5.174 / +5.556 ns
     - +2.909 / +5.174 / +5.556 ns
   * - Setup, shift at ss / tt / ff
     - +1.065 / +6.842 / +9.110 ns
     - +1.062 / +6.841 / +9.109 ns
   * - Hold, func at ss / tt / ff
     - +0.310 / +0.160 / +0.098 ns
     - +0.310 / +0.160 / +0.098 ns
   * - Hold, shift at ss / tt / ff
     - +0.465 / +0.202 / +0.098 ns
     - +0.465 / +0.202 / +0.098 ns
   * - Hold cells, share of cell area
     - 1,417, 1.42%
     - 1,417, 1.42%
   * - ``clk_acq`` insertion at ss / tt / ff, sign-off's extraction
     - 3.207 / 1.778 / 1.181 ns
     - 3.207 / 1.778 / 1.181 ns; every skew within 1 ps
   * - Sign-off skew figure, clock slew at tt
     - 0.566 ns, 144.1 ps
     - 0.566 ns, 144.1 ps
   * - Static IR drop
     - 0.196%
     - 0.196%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Mutants, coverage
     - 27 of 30, 19 of 20; 98.852 / 98.408%
     - 29 of 30, 19 of 20; 98.852 / 98.408%

What went unchecked
-------------------

- The macro clock pins of 1.4's read gates (``clk1``, 0.142 to 0.158 ns at
  tt on the sign-off's extraction) stand as in run 23; the sign-off's clock
  slew figure reads register clock pins only.
- SRAM timing and power are estimates from the typical-only Liberty.
- No drawn mutant fell in the new term; the faults put in by hand are listed
  in run 24.
