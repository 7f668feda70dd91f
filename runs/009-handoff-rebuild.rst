Run 9: make signoff at the hand-off commit
==========================================

Commit 8d95541, the commit that the README and the integration notes
describe, was cloned into an empty folder with an empty build folder, and
``make signoff`` ran there with the sign-off command at version 1.6d. CI
(``.ci/run`` with an empty ``HOME``, in a second clone) ran beside it and
passed in about 8.5 minutes. The sign-off run took 27 minutes and exited 0.

.. code-block:: none

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   utilization: PASS
   clocks: PASS
   hold share: PASS
   scan shift: PASS
   after reset: no control output unknown

Every figure equalled run 8's: setup slack +2.07 ns (shift at ss), hold
slack +0.092 ns (ff), 108.2 mW, 35,044 cells, ``clk_acq`` insertion 3.182,
1.729 and 1.156 ns at ss, tt and ff, skew at most 0.445 ns, and 1,308 hold
cells (1.22%). The commits after 114fbc1 changed only documents. The
routed DEF has the same checksum as the one in the working build folder,
since every stage runs at a fixed thread count. The GDS checksum differs,
and the GDS was judged by DRC and LVS here but not compared.

The surviving mutants are the same five. The two in the clear handshake
were then built by hand outside the project and run with a trigger in each
cycle of a restart, and neither was caught (the plan's verification
section).
