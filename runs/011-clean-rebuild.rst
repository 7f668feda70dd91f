Run 11: make signoff from a clean checkout after the skew trim
==============================================================

Commit 6d0403c was cloned beside the project with an empty build folder,
and ``make signoff`` ran there at 8 threads with the sign-off command at
version 1.6d. It took 25 minutes and exited 0. CI (``.ci/run`` with an
empty ``HOME``, in a second clone) ran beside it and passed in 7.5 minutes.

.. code-block:: none

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   utilization: PASS
   clocks: PASS
   hold share: PASS
   scan shift: PASS
   clocks: PASS
   after reset: no control output unknown

The second ``clocks`` line is the check on the sign-off's extraction. The
goals check held the sign-off's clock skew figure to 0.6 ns (0.493 ns), and
the record check compared the figures with those that run 10 wrote. Every
figure equalled run 10's, and the routed DEF is the same file as run 10's.

The next commit, 7329bb6, sets ``size_ratio = 1.0`` in the configuration. The
size check alone was run on it (``--only size``) and passed at 35,034 cells
of at most 72,000. The whole sign-off was not repeated for that change.
