Run 28: release 1.6 at 6d91a10, make signoff from a clean checkout
==================================================================

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran in a clean clone of
6d91a10 with an empty build folder, the layout at the pinned 8 threads and
the sign-off at 14 (sign-off 1.6d), alone on the machine. It built and
signed off release 1.0, the 90 MHz grade and release 1.6, whose tree match
now pads the macro read gates' leaves too (4e4261b), the fix of run 27's one
failed own check. It took 1 hour 35 minutes (5,694 s), from 22:42 to 00:17.

.. code-block:: none

   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pkd_90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pkd_lp16: 30 passed; not applicable: rebuilt, levels, faults, record

The DEFs of 1.0 (0bc943ca45af94a64207c92e02b00264) and 1.2
(5e17c6e14418d26ac49ed9c9d6922fbc) are as released, and 1.6's
(8e3978a3d6ba556031c964735aebe059) is the development layout of 4e4261b.
Every own check and bad case passed but one. The clock check of 1.6 now
passes on both extractions:

.. code-block:: none

   ss     clk_rd      682      8     4.035  3.842     -  0.375  0.60    (flow's extraction)
   ss     clk_rd      682      8     4.174  3.975     -  0.388  0.60    (sign-off's extraction)
   clocks: PASS

The gate enable slack check stopped at the first macro clock pin, because it
took the pin's driver for its gate and the driver was now a pad:

.. code-block:: none

   Error: gate_enable_slack.tcl, 27 g_bank\[0\].u_bank.u_macro/clk1 is driven by
          shift_spread_pad148027, not a clock gate

The check passes over clock buffers since c04d92c. Run on run 28's database
it reads func +7.447 ns setup and +1.118 ns hold at ss, shift +30.824 and
+4.842 ns, as in run 27. A whole ``make signoff`` at c04d92c was not run.

The sign-off's figures of 1.6 are those of run 27 but for the cell area
(673,098 um2, the four pads) and power (92.21 mW): setup func ss +2.903 ns,
shift ss +1.424 ns, hold at ff +0.101 ns, skew figure 0.541 ns, clock slew at
tt 132.3 ps, IR 0.194%, hold cells 1,627 (1.55%), mutants 29 of 30 and 19 of
20, coverage 97.995 / 97.384%.
