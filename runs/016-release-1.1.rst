Run 16: release 1.1, the clip flags as an ECO on release 1.0
============================================================

Commit 2610b1f, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
with an empty build folder, at the pinned 8 threads and with the sign-off
command at version 1.6d. It took 83 minutes. Release 1.0 was built and
signed off first, and its final DEF came out with md5
0bc943ca45af94a64207c92e02b00264, the released one. The ECO then ran on that
database and was signed off with ``signoff/pkd_eco.toml``. Its final DEF,
``build/eco/21_eco_shift.def``, came out with md5
8c1b2366c9150b430aeb19a236a6de23. That is the final DEF of release 1.1, and
the working tree's own 8-thread build of the ECO, kept from before this run,
gave the same sum.

.. code-block:: none

   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pkd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ECO CLOCKS PASS: flow, every figure within 20 ps
   ECO CLOCKS PASS: signoff, every figure within 20 ps
   eco clocks bad case: a 30 ps insertion move refused, as it must

Every own check passed on both databases, with the bad cases failing as they
must: utilization, clocks, scan shift through every chain, hold share with
the modes of each hold cell, the floorplan and scan rules on the final DEF,
the hand-off read-back, the four-state check and the white-box count run on
the patched sources. ``make ci`` at the same commit, in a clean clone with an
empty HOME and on 7 cores beside the sign-off, passed in 20.8 minutes.

The patch
---------

``flow/eco_cones.py`` simulated the netlist written from 1.0's final database
and the patched RTL's synthesis on the same random words. It found ten new
registers and two whose next state changed (``u_readout.register_capture``
bits 18 and 19), and took 56 nets from the database, so only 46 gates were
copied. The two changed inputs are the old net ORed with one net of the new
cone. The new cells were legalized with every 1.0 cell locked. The repair
of the functional stage added 67 buffers on the new nets, whose cells sit
across the band with the lanes of the correction. Neither mode needed a hold
cell at any corner.

.. list-table:: Frozen check of the sign-off
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - Cells added
     - 123: 10 scan flops, 43 gates, 3 inverters, 67 buffers
     - at most 600
   * - Cells removed, resized, moved
     - 0, 0, 0
     - none moved
   * - Nets rerouted
     - 270
     -
   * - Ports, pins, pin order, outline, placement
     - no change
     -
   * - Clock trees
     - the ten new flops, listed under ``except``
     -

The new flops were spliced into the chains next to a flop of their own
domain, with no lockup latch added. The chains are 1,250 to 1,255 flops
long (1,250 to 1,251 in 1.0), and each still changes domain at most once,
across its lockup latch.

Before and after
----------------

Sign-off figures on its own extraction, release 1.0 and 1.1 of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, func at ss / tt / ff (ns)
     - +2.159 / +5.159 / +5.526
     - +1.140 / +5.159 / +5.526
   * - Setup, shift at ss / tt / ff (ns)
     - +4.808 / +8.689 / +10.267
     - +4.805 / +8.687 / +10.266
   * - Hold, func at ss / tt / ff (ns)
     - +0.408 / +0.189 / +0.099
     - +0.408 / +0.189 / +0.099
   * - Hold, shift at ss / tt / ff (ns)
     - +0.472 / +0.199 / +0.099
     - +0.472 / +0.199 / +0.099
   * - Hold cells, area, share
     - 1,521, 8,083 um\ :sup:`2`, 1.27%
     - 1,521, 8,083 um\ :sup:`2`, 1.27%
   * - Needed share, func at ss / tt / ff
     - 0.43 / 0.22 / 0.27%
     - 0.43 / 0.22 / 0.27%
   * - Needed share, shift at ss / tt / ff
     - 0.43 / 0.45 / 0.51%
     - 0.43 / 0.45 / 0.51%
   * - ``clk_acq`` insertion at ss, flow / sign-off extraction (ns)
     - 3.347 / 3.241
     - 3.347 / 3.241
   * - Largest skew move against 1.0, flow / sign-off extraction
     -
     - 1 ps / 2 ps (``clk_rd`` at ss)
   * - Sign-off skew figure (ns)
     - 0.398
     - 0.398
   * - Placed cells, cell area
     - 58,943, 637,779 um\ :sup:`2`
     - 59,066, 638,704 um\ :sup:`2`
   * - Power, IR drop
     - 109.56 mW, 0.201%
     - 109.72 mW, 0.202%
   * - Mutants, all / control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Coverage, lines / branches
     - 98.75 / 98.36%
     - 98.79 / 98.38%

The hold figures read the same because no hold path of 1.0 changed and the
new paths have more slack than the worst ones. The hold share and the needed
share per corner are those of ``pkd_top_hold_share.txt`` in each hand-off.
Power and the macros' part of it (51.8 mW) rest on the typical-only SRAM
Liberty and are estimates.

The worst functional setup path at ss is now the word flag of the patch,
``u_correct.rounded[12][0]`` to ``u_correct.word_high`` at +1.14 ns. It runs
through six carry stages of 1.0's saturation adder, whose ``fa_1`` cells the
shift-mode repair of 1.0 had sized down (run 15), and then through the OR of
the sixteen lanes. The functional stage repaired setup below 1 ns of slack
on the patch's nets only, which took it from +0.75 to +0.91 ns on the flow's
extraction in a trial at 4 threads.

Tests
-----

The patched bench keeps its twelve runs, and its workload figures are those
of 1.0 (16 samples a cycle, one word a cycle, latency 3, no word lost). Every
status read is held to the read rule of the interface. The trims run limits
each lane high and low alone, after sums of exactly 255 and 0, with limited
samples in armed words and invalid cycles, around the trigger word and the
stop. The restart run clears flags set long before a restart and flags set
by the last words before it, and the resets run covers ``rst_acq_n`` and
``rst_rd_n`` alone with flags set. Model cases ``clip_trigger`` and
``clip_last`` add a trigger word that sets clipped high and a lane that the
aligner leaves out of the last word that sets clipped low. Seven broken
copies of the RTL were each caught by one run or more (the high flag from
lane 0 only, no clear at a restart, flags set in the armed state, flags a
cycle late, a sum of 255 taken as high, lane 13 left out of the low flag,
invalid words counted; the fifth and sixth of these on an earlier
build of the bench), and the model's own tests fail with its flag logic
broken. No mutant of the sign-off's draw fell in the new logic.

Failed or not checked
---------------------

- The patched bench fails its restart run in the four-state simulator: the
  status watch and the background reads share the read port, the simulator
  runs the background reads first, and three restart watches get no read
  (``make -C build/eco/src bench-sim``). It passes in Verilator, which the
  sign-off runs. Moving the watch into the background process mends it, but
  that bench is not part of this release and was not signed off.
- The bench holds the read accepted at the first ``clk_rd`` edge after a
  flag sets to one, which zero-delay simulation always gives. The interface
  allows either value there when that edge comes less than 15 ns after the
  flag, so the bench is stricter than the specification at that read.
- The ECO was judged on the flow's and the sign-off's extraction only, like
  1.0, and its SRAM figures are estimates.
- The Verilator build of the patched bench takes 17 to 20 minutes against
  about 9 for 1.0's, which the sign-off's bench and gate runs absorb.
