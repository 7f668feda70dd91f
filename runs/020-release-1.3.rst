Run 20: release 1.3, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran in a clean clone of
c923fca with an empty build folder, with the layout at the pinned 8 threads
and the sign-off at 14, and built and signed off release 1.0, then 1.1, then
the 90 MHz grade, then the power revision (sign-off 1.6d). It took 2 hours
14 minutes, from 18:10 to 20:24. CI (``.ci/run``, a clean clone of becfd2f,
empty HOME) passed in 1,204 s beside the trials of run 19; c923fca changes
only ``lp/eco_skew.tcl``, which CI does not run.

Three earlier release runs were stopped: at 3e2a585 when the revision's
white-box bad cases were found not to apply to its router (d08ad4f), at
becfd2f when the second sign-off of run 19 read 0.601 ns of skew (c923fca),
and at c923fca itself when the disk filled with the trial folders of run 19,
which were then deleted.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pkd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pkd_90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN pkd_lp (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The revision's only open item is its power goal, which ``signoff/pending``
lists:

.. code-block:: none

   fail power_mw 107.54 (at most 104)
   pass clock_skew_ns 0.52985 (at most 0.6)

Every own check and bad case passed: utilization, clocks on both extractions
with their insertion and skew, the hold share, scan shift through every chain,
the floorplan and scan rules, the hand-off read-back, the LEF of the grade and
of the revision against 1.0's, the spares and their bad cases, the power
split, the equivalence of the revision's netlist with 1.1's RTL and its
broken copy, the four-state check and the white-box count of each source
copy, and the verdict checks with their bad cases.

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
   * - 1.3 (``build/pkd_lp/18_eco_shift.def``)
     - dc5066947fa127999fbec941b593fcbf, the layout of the partial sign-off of run 19

Release 1.3 beside release 1.1
------------------------------

Sign-off's extraction unless the flow's is named; 1.1's figures are those of
run 16.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1
     - 1.3
   * - Power at the workload
     - 109.72 mW
     - 107.54 mW, open (macros' 51.76 mW an estimate)
   * - Setup, func at ss / tt / ff
     - +1.140 / +5.159 / +5.526 ns
     - +2.087 / +5.083 / +5.483 ns
   * - Setup, shift at ss / tt / ff
     - +4.805 / +8.687 / +10.266 ns
     - +1.579 / +6.894 / +9.083 ns
   * - Hold, func at ss / tt / ff
     - +0.408 / +0.189 / +0.099 ns
     - +0.483 / +0.195 / +0.094 ns
   * - Hold, shift at ss / tt / ff
     - +0.472 / +0.199 / +0.099 ns
     - +0.360 / +0.193 / +0.094 ns
   * - Hold-repair share of cell area
     - 1.27% (1,521 cells); at most 0.51% needed
     - 1.49% (1,669 cells, 9,871 um2); at most 0.66% needed
   * - ``clk_acq`` insertion at ss / tt / ff, flow / sign-off extraction
     - 3.347 / 1.839 / 1.238; 3.241 / 1.828 / 1.236 ns
     - 3.322 / 1.823 / 1.230; 3.230 / 1.807 / 1.226 ns
   * - Skew per domain
     - at most 0.436 ns (flow); sign-off figure 0.398 ns
     - at most 0.475 ns (flow), 0.457 ns (sign-off extraction); sign-off figure 0.530 ns
   * - Clock slew at tt
     - 137.4 ps
     - 132.2 ps
   * - Static IR drop
     - 0.202% (3.6 mV)
     - 0.187% (3.4 mV)
   * - Cells, cell area, utilization
     - 35,049 synthesized, 59,066 placed; 638,704 um2; 51.20%
     - 36,080 synthesized, 62,434 placed; 664,117 um2; 46.18% at the floorplan, 51.64% routed
   * - Spare cells
     - none
     - 96 clusters of 8 cells, 6,246 um2 (0.94%)
   * - Scan chains
     - 1,250 to 1,255 flops
     - 1251 / 1252 / 1252 / 1252 / 1252 / 1252 / 1252 / 1252 flops
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Outline, pins, LEF
     - those of 1.0
     - frozen ports, pins, pin order and outline pass; LEF equal to 1.0's
   * - Throughput and readout
     - 16, no word lost; 1; 3
     - 16, no word lost; 1; 3
   * - Mutants, coverage
     - 29 of 30, 17 of 20; 98.79 / 98.38%
     - 27 of 30, 19 of 20; 98.85 / 98.40%
   * - Hold cells by mode, any corner
     - 858 shift only, 1 func only, 662 both
     - 838 shift only, 2 func only, 829 both
   * - Hold cells needed at ss / tt / ff, func
     - 0.43 / 0.22 / 0.27%
     - 0.28 / 0.29 / 0.29%
   * - Hold cells needed at ss / tt / ff, shift
     - 0.43 / 0.45 / 0.51%
     - 0.30 / 0.46 / 0.66%
   * - ``clk_rd`` and ``clk_ring`` insertion at ss, flow
     - 2.990; 2.767 ns
     - 3.768; 2.580 ns

Functional setup at ss after every stage (``make lp-stage-slack``, the flow's
own timing):

.. code-block:: none

   9_place_detail   ideal       wns  2.244  word flag  2.482  u_correct.product_high[0][10]$_DFF_P_/D
   10_cts           propagated  wns  2.938  word flag  3.246  u_router.g_bank[7].u_queue.write_pointer[2]$_DFF_PP0_/D
   10_port_trees    propagated  wns  2.938  word flag  3.246  u_router.g_bank[7].u_queue.write_pointer[2]$_DFF_PP0_/D
   11_hold          propagated  wns  2.938  word flag  3.246  u_router.g_bank[7].u_queue.write_pointer[2]$_DFF_PP0_/D
   12_hold_shift    propagated  wns  2.938  word flag  3.246  u_router.g_bank[7].u_queue.write_pointer[2]$_DFF_PP0_/D
   13_route_global  propagated  wns  3.158  word flag  3.315  u_correct.product_high[5][10]$_DFF_P_/D
   14_route_detail  propagated  wns  2.841  word flag  3.141  u_router.word_count[3][31]$_DFFE_PP0P_/D
   15_fill          propagated  wns  2.841  word flag  3.141  u_router.word_count[3][31]$_DFFE_PP0P_/D
   16_eco_skew      propagated  wns  2.658  word flag  2.924  u_router.g_bank[5].u_queue.write_pointer[2]$_DFF_PP0_/D
   17_eco_func      propagated  wns  1.772  word flag  2.922  u_pyramid.u_level4.g_upper.u_word_gate.u_gate/GATE
   18_eco_shift     propagated  wns  1.772  word flag  2.921  u_pyramid.u_level4.g_upper.u_word_gate.u_gate/GATE

The five worst functional setup paths at ss on the final stage:

.. code-block:: none

   slack    start_unit   end_unit     startpoint -> endpoint
   +1.772   u_pyramid    u_pyramid    u_pyramid.stage_start[4]$_DFF_PP0_/Q -> u_pyramid.u_level4.g_upper.u_word_gate.u_gate/GATE
   +1.941   u_config     u_pyramid    u_config.state[0]$_DFFE_PP0P_/Q -> u_pyramid.u_level2.g_upper.u_word_gate.u_gate_leaf4/GATE
   +2.053   u_config     u_pyramid    u_config.state[0]$_DFFE_PP0P_/Q -> u_pyramid.u_level2.g_upper.u_word_gate.u_gate/GATE
   +2.145   u_pyramid    u_pyramid    u_pyramid.stage_start[4]$_DFF_PP0_/Q -> u_pyramid.u_level4.g_upper.u_word_gate.u_gate_leaf2/GATE
   +2.180   u_pyramid    u_pyramid    u_pyramid.stage_start[4]$_DFF_PP0_/Q -> u_pyramid.u_level4.g_upper.u_word_gate.u_gate_leaf1/GATE

The worst functional paths of the flow's own timing end on the enables of
the new value-change gates of the pyramid's upper levels, a clock-gating
check, at +1.772 ns. The sign-off reads +2.087 ns as the worst functional
setup at ss, where 1.1 read +1.140 ns on its word flag.

Pictures: ``doc/images/placed_lp.png`` (units in colour, spare clusters
black), ``doc/images/routed_lp.png``, and 1.1's ``placed_1.1.png`` and
``routed_1.1.png``, all made in this run.

Not done or not checked
-----------------------

- The power goal, 104.0 mW, is missed by 3.54 mW and stays on the pending
  list with this run's figure.
- Macro timing and power rest on the typical-only SRAM Liberty.
- The patched bench's restart run in the four-state simulator fails, as in
  1.1, and is not part of ``make signoff``.
