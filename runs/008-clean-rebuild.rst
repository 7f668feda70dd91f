Run 8: make signoff from a clean checkout
=========================================

Commit 114fbc1 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran there: synthesis, the layout to GDS, the hand-off
views, the whole sign-off, the own checks on the routed database with its
extracted parasitics, their bad cases and the four-state check. It took
22.5 minutes and exited 0.

.. code-block:: none

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   utilization: PASS
   clocks: PASS
   hold share: PASS
   scan shift: PASS
   after reset: no control output unknown

The record check compared the run's figures with ``runs/signoff.csv`` of
run 7 and found every one within its tolerance. The own checks gave the
same figures as run 7 to the last digit (``clk_acq`` insertion 3.182 ns at
ss, hold cells 1,308 and 1.22%), since every stage runs at a fixed thread
count.
