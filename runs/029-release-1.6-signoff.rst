Run 29: release 1.6 at 7b0ff28, make signoff from a clean checkout
==================================================================

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran in a clean clone of
7b0ff28 with an empty build folder, the layout at the pinned 8 threads and
the sign-off at 14, alone on the machine. The commit holds the RTL,
constraints and layout settings of 6d91a10 and the gate enable slack script
of c04d92c, which passes over the clock buffers that the tree match puts
between a read gate and its macro pin. It took 1 hour 56 minutes (6,944 s),
from 00:54 to 02:50, of which the design rule check of 1.6 took 2,000 s.

.. code-block:: none

   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pkd_90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pkd_lp16: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check and bad case passed, the gate enable slack script among
them:

.. code-block:: none

   func worst: g_bank\[1\].u_bank.u_write_gate.u_gate    7.447   1.118  u_router.g_bank[1].u_queue.occupancy[2]$_DFF_PP0_/Q
   shift worst: g_bank\[4\].u_bank.u_read_gate.u_gate   30.824   4.842  u_readout.request_address[14]$_DFF_P_/Q
   ss     clk_rd      682      8     4.174  3.975     -  0.388  0.60    (sign-off's extraction)
   clocks: PASS
   SPARES PASS: 96 clusters, each tied, open, on a clock leaf and in a strip or the band
   faults bad case: every test of a mended fault fails on 1.5's RTL, as it must

The final DEFs at 8 threads equal those of run 28, so the layout and every
sign-off figure are run 28's. The 51 sign-off figures that ``--record``
wrote to ``runs/signoff.csv`` equal the committed rows.

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF md5
     - Run 28
   * - 1.0 (``pkd``)
     - 0bc943ca45af94a64207c92e02b00264
     - equal, as released
   * - 1.2 (``pkd_90``)
     - 5e17c6e14418d26ac49ed9c9d6922fbc
     - equal, as released
   * - 1.6 (``pkd_lp16``)
     - 8e3978a3d6ba556031c964735aebe059
     - equal

The clock table and spare list of 1.6's integration notes and its routed
picture were regenerated from this run's database. They had been made from
run 27's, which lacked the macro read leaves' pads.

Not run here: the bench in Verilator with its own seeds (``make
bench-verilator``) and the four-state ``+sweep=clear`` run at
``QUEUE_DEPTH`` 16, whose failures on 1.5's and 1.6's sources alike stay
listed in the README.
