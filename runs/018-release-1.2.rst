Run 18: release 1.2, the 90 MHz grade signed off with 1.0 and 1.1
=================================================================

Commit 53a3e4d, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
with an empty build folder, at the pinned 8 threads and with the sign-off
command at version 1.6d. It took 97 minutes. Release 1.0 was built and
signed off first, then release 1.1 as the ECO on 1.0's final database, then
the grade from 1.1's patched sources.

.. code-block:: none

   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pkd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ECO CLOCKS PASS: flow, every figure within 20 ps
   ECO CLOCKS PASS: signoff, every figure within 20 ps
   SIGNOFF PASS pkd_90: 30 passed; not applicable: rebuilt, levels, faults, record
   LEF PASS: 612 pins (2 supply) with 1170 shapes, size and obstructions as in build/pkd/handoff/pkd_top.lef; antenna figures not compared
   LEF bad case: a moved signal pin, a moved strap end and a file cut short refused, as they must

The final DEFs at 8 threads:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF
     - md5
   * - 1.0
     - ``build/pkd/18_eco_shift.def``
     - 0bc943ca45af94a64207c92e02b00264, as released (run 14)
   * - 1.1
     - ``build/eco/21_eco_shift.def``
     - 8c1b2366c9150b430aeb19a236a6de23, as released (run 16)
   * - 1.2
     - ``build/pkd_90/18_eco_shift.def``
     - 5e17c6e14418d26ac49ed9c9d6922fbc, the layout of run 17

The grade's layout is that of run 17's second sign-off, and this run gave
the same sign-off figures to the last digit (the bench's run time aside), so
the figures of run 17's record are the release's. ``--record`` added the
grade's rows to ``runs/signoff.csv`` (setup +0.838 ns, the shift path of
the reset bypass, hold +0.086 ns, 127.3 mW, 36,884 cells in the synthesized
netlist by the sign-off's count) and left those of 1.0 and 1.1 as they
were. Every own check passed on all three
databases, with the bad cases failing as they must: utilization, clocks on
both extractions, scan shift through every chain, hold share with the
modes of each hold cell, the floorplan and scan rules, the hand-off
read-back, the ECO's clock comparison, the grade's LEF against 1.0's and its
bad LEF, the four-state check and the white-box count run at 13.333 and
11.111 ns.

``make ci`` at f3060e2, in a clean clone with an empty HOME and beside this
run, passed in 20.4 minutes. The grade's part of it, its bench, its flow
through scan stitching and the early check on that placement, took about
3 minutes.

Not judged here: the sign-off's ``faults`` check is not applicable to the
grade, which plants no fault of its own (1.0's planted crossing fault runs
in 1.0's sign-off), and ``frozen`` holds the grade's ports, pins, pin order
and outline only, since its placement is its own. Macro timing and power
remain estimates.

After the run, ``make signoff`` was made to read the verdict of each
configuration's report and fail unless it is ``PASS`` (an open item on the
pending list also exits 0), with an OPEN report and a missing one as its bad
cases. The three verdicts of this run read ``PASS`` that way. The run was
not repeated for that change, which touches no build step.
