Run 6: third whole sign-off
===========================

Commit af0626d: the sky130hd platform's LEF in synthesis and layout, the
shift-mode ECO stage, setup repair that keeps every buffer, the RTL frozen
and the outline fixed, and the matched ``scan_clk`` feed. The layout was
rebuilt from synthesis and the whole sign-off ran with ``--record``. It
took 26 minutes and ended ``SIGNOFF FAIL`` on one check; the other 28
passed, the four misses of run 5 among them.

.. code-block:: none

   FAIL  electrical   17 of 19 items passed, 177 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst g_bank[0].u_bank.u_macro/din0[20] 0.5223 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst g_bank[0].u_bank.u_macro/din0[20] 0.5223 ns (at most 0.5)
   PASS  slack        45 of 45 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 309 s
   PASS  drc          3 of 3 items passed, 1222 s
   SIGNOFF FAIL pkd (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures before (run 5) and after
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Setup slack, func, ss / tt / ff (ns)
     - +3.52 / +5.01 / +5.42
     - +3.17 / +5.02 / +5.43
   * - Setup slack, shift, ss (ns)
     - +2.45
     - +2.07
   * - Hold slack, func, ss / tt / ff (ns)
     - +0.384 / +0.182 / +0.101
     - +0.429 / +0.205 / +0.092
   * - Hold slack, shift, ss / tt / ff (ns)
     - -0.803 / -0.491 / -0.344
     - +0.429 / +0.205 / +0.092
   * - Port skew, shift, ss (ns)
     - 1.445
     - 0.326
   * - Antenna violations
     - 7 nets
     - 0
   * - Cell area (um\ :sup:`2`)
     - 646,455
     - 636,284
   * - Power at tt, of which macros (mW, macro figure an estimate)
     - 110.7, 51.8
     - 108.2, 51.8
   * - Static drop (%)
     - 0.20
     - 0.20

The own checks on the routed database with its extracted parasitics
passed: ``clk_acq`` insertion 3.18 ns at ss with derates (1.73 at tt, 1.16 at
ff), skew at most 0.45 ns in any domain, hold cells 1.22% of the
standard-cell area (1,312 cells, 7,760 um\ :sup:`2`), utilization 46.00% at
the floorplan and 50.22% routed, and a scan shift through all eight chains.

The one pin over is an SRAM data input behind a net that the shift-mode ECO
had left at 0.5 ns by this flow's own extraction. The ECO stages now repair
slews and loads after their hold repair with a 20% margin. A partial
sign-off of that change on a copy of this build passed electrical (19 of
19), slack, clocks and antenna.
