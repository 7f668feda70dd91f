Run 5: second whole sign-off
============================

Commit dbf7e08 with the leaf-driver clock tree, the functional-mode ECO,
buffered ports, the ``scan_en`` repair and the antenna margin. The whole
sign-off took 30 minutes and ended ``SIGNOFF FAIL`` on four checks; the
other 26 passed, among them gatesim, equiv, rtl, structure, crossings,
electrical, power, ir, drc and lvs.

.. code-block:: none

   fail nets: 7 nets break an antenna rule: net10205 on met4 at u_readout.south_capture[30]$_DFF_P_/D
     (ratio 3901.69, at most 3843.08), net26510 on met4 at g_bank[0].u_bank.u_macro/addr1[4]
     (ratio 3501.33, at most 3308.48), ...
   fail hold/shift/ss_100C_1v60: -0.80331 ns (at least 0), u_ring.frame_gain[7]$_DFF_P_/Q to
     u_config.gain[7]$_DFF_PP1_/D; 265 of 21820 endpoints miss, by 167.6 ns in all
   fail output_hold/shift/ss_100C_1v60: -0.11996 ns (at least 0), u_ring.ring_strobe_out$_DFF_PP0_/Q
     to ring_strobe_out; 1 of 309 endpoints miss
   fail port_skew/shift/ss_100C_1v60/scan_clk: 1.4452 ns (at most 1.2), u_ring.strobe_length[6]$_DFFE_PP0P_/CLK
     at 3.583, mean 5.028; 17 of 613 port registers over
   error run: runs/signoff.csv has no row for pkd: run once with --record, and commit it

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss / tt / ff (ns)
     - +3.52 / +5.01 / +5.42
   * - Hold slack, func, ss / tt / ff (ns)
     - +0.384 / +0.182 / +0.101
   * - Hold slack, shift, ss (ns)
     - -0.803
   * - Mean clock arrival at ss: clk_acq, clk_rd, clk_ring (ns)
     - 3.16, 3.43, 2.95
   * - Power at tt, of which macros (mW, macro figure an estimate)
     - 110.7, 51.8
   * - Static drop (%)
     - 0.20
   * - DRC and router violations
     - 0 and 0

Causes and fixes:

- Shift-mode hold. In functional mode the ``clk_ring`` to ``clk_acq`` data
  paths are crossings with no hold check, so setup repair at global route
  took out the buffers that the shift-mode hold stage had put on them. Setup
  repair now keeps every buffer, and a second ECO stage repairs hold in shift
  on the extracted parasitics.
- Antennas. The flow counted antenna ratios from the kit's cell LEF and the
  sign-off from the sky130hd platform's, whose pin areas differ. Synthesis
  and layout now read the platform's LEF.
- Port skew in shift. The ``scan_clk`` feed from its pin to the three root
  muxes was left to repair, so the ``clk_ring`` tree, whose mux stands next
  to the pin, saw ``scan_clk`` 1.4 ns before ``clk_acq``. The tree stage now
  builds that feed with matched branches.

On a fresh build of the first two fixes (build folder outside the
repository, same commit plus those changes), a partial sign-off passed
slack (45 of 45), clocks (16 of 16) and antenna, and failed electrical on
30 tap inputs of the ``clk_acq`` trunk at ss (0.596 ns against 0.5). The
own checks passed there: clk_acq insertion 3.13 ns at ss with derates
(1.69 tt, 1.13 ff), skew at most 0.45 ns, hold cells 1.65% of cell area.
