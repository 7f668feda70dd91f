Run 24: release 1.5, closed-state triggers counted on spare cells
=================================================================

Release 1.5 counts triggers in the closed state as a metal-only change on
release 1.4's final routed database (DEF md5
0d8991ffc1c3a639d1a19e4ec800a3c5). The change was built in the development
folder at 8 threads from the scripts of 25d873a, and the sign-off of
``pkd_lp_eco`` was run in two parts: the layout checks, and the lock, design,
bench, mutants, coverage and netlist simulation on the patched sources. A
whole sign-off from a clean checkout follows as the release run. 1.4's
figures are those of run 22.

The change
----------

The patch adds ``closed_trigger`` (the closed state, a trigger and no
restart) to the ignored-trigger count's step condition, and synthesis of the
1.5 sources gives 36,122 cells and 10,023 registers, the registers of 1.4.
``flow/spare_cones.py`` simulated 1.4's routed netlist and the 1.5 netlist on
65,536 random states. The eight count registers differ. Of the nets in their
fan-in, one alone, ``net36648`` (the old step term, an ``inv_6`` output),
gives every register of the base the new next state once its loads take the
last gate of ``eco/pkd-1.5.spares``.

.. code-block:: none

   target net net36648, driven by rebuffer36648 (sky130_fd_sc_hd__inv_6)
   target loads _28249_/A, _48405_/A2, _48408_/A2, _48411_/A2, _48413_/A2, _48416_/A2
   registers changed 8: u_table.ignored_count[0]$_DFFE_PP0P_ ... u_table.ignored_count[7]$_DFFE_PP0P_
   every register of the base matches the new netlist on 65536 random states

.. list-table:: Spares taken
   :header-rows: 1

   * - Cluster
     - Cell
     - Role
     - Inputs
   * - ``spare_54`` (1,531, 1,243 um)
     - ``nand2_2``
     - ``eco_trigger_low``
     - copies of ``smp_valid_west`` and ``smp_trig_west`` (two ``inv_6``)
   * - ``spare_54``
     - ``nor2_2``
     - ``eco_open_trigger``
     - ``eco_trigger_low``, a copy of state bit 0 (``inv_1``)
   * - ``spare_54``
     - ``mux2_2``
     - ``eco_closed_trigger``
     - select on a copy of ``restarting`` (``inv_16``), A0
       ``eco_open_trigger``, A1 on the tie
   * - ``spare_62`` (1,735, 1,243 um)
     - ``mux2_2``
     - ``eco_step``
     - select on a copy of state bit 1 (``inv_6``), A0 ``net36648``, A1
       ``eco_closed_trigger``; drives the six old loads

The first trial took the clusters nearest the target's driver and loads
(``spare_61`` and ``spare_62``) and read each input from its register. The
sign-off's electrical check then failed at ss in both modes on 13 pins: the
state flops (``sdfrtp_1``) drove the extra 130 to 260 um to the spares, and
``restarting`` came from an ``inv_1``.

.. code-block:: none

   fail slew/func/ss_100C_1v60: 13 pins over; worst spare_61_mux/S 0.715 ns (at most 0.5), rebuffer26667/A 0.7145 ns (at most 0.5)

The generator now reads each input from the copy of its signal (found by
value, buffers included) and places the gates on the spare cells that give
the least wire length over the driver's drive strength. The worst slew of a
touched pin is then 0.411 ns at ss (``eco_step``), and the check passes.

Routing and masks
-----------------

``flow/spare_patch.tcl`` rewired 4 cells and removed the wires of the 12 nets
whose pins changed, the two tie nets ``spare_54_low`` and ``spare_62_low``
among them. Incremental global routing and detailed routing took about a
second each and left no DRC marker and no antenna violation. Only met1 to
met4 and their vias carry new wire: li1 and met5 wire lengths stay 0, and the
wire on met1 to met4 grows by 648 um in all (4,702,638 to 4,703,285 um).

.. list-table:: Frozen check against 1.4's final DEF
   :header-rows: 1

   * - Item
     - Result
   * - ``base_layers``, placement of every cell and fill
     - pass
   * - ports, pins, pin order, outline
     - pass
   * - clock trees
     - pass
   * - via4, met5
     - pass
   * - cells added, moved, removed, resized
     - 0, 0, 0, 0
   * - nets rerouted
     - 12

A first run held li1 too and failed, because the check counts each li1 to
met1 contact under li1 (``layer/li1: 10 changes: eco_closed_trigger
(L1M1_PR new at 1737.1 1246.61) ...``). The contacts land on spare pins on
li1, so li1 is left out of the held layers, and ``make lp-eco-li1`` holds it
instead: no li1 wire differs from 1.4's, and each of the 24 new contacts lies
on a li1 pin of a cell on its net. Its bad cases (a contact moved 2 um off its
pin, a li1 wire added) both fail. The masks that change are mcon, met1, via,
met2, via2, met3, via3 and met4.

Figures
-------

.. list-table:: Sign-off figures, 1.4 (run 22) and 1.5 (this run)
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Setup, func at ss / tt / ff (ns)
     - +2.907 / +5.174 / +5.556
     - +2.909 / +5.174 / +5.556
   * - Setup, shift at ss / tt / ff (ns)
     - +1.065 / +6.842 / +9.110
     - +1.062 / +6.841 / +9.109
   * - Hold, func at ss / tt / ff (ns)
     - +0.310 / +0.160 / +0.098
     - +0.310 / +0.160 / +0.098
   * - Hold, shift at ss / tt / ff (ns)
     - +0.465 / +0.202 / +0.098
     - +0.465 / +0.202 / +0.098
   * - Hold cells, share of cell area
     - 1,417, 1.42%
     - 1,417, 1.42%; needed at most 0.62% (ff shift)
   * - Power at the workload (mW)
     - 90.76
     - 90.76 (macros' 34.38 an estimate)
   * - Static IR drop
     - 0.196%
     - 0.196%
   * - Clock slew at tt, sign-off's skew figure
     - 144.1 ps, 0.566 ns
     - 144.1 ps, 0.566 ns
   * - Cells, cell area
     - 62,760, 668,745 um2
     - 62,760, 668,745 um2
   * - DRC, LVS, antennas
     - clean
     - clean

``clk_acq`` insertion and skew by domain, against 1.4's (``make
lp-eco-clocks``), on the flow's extraction: insertion 3.186 / 1.738 /
1.153 ns at ss / tt / ff, unchanged, and every domain's skew within 1 ps
(``clk_rd`` at ss 0.407 to 0.408 ns). On the sign-off's extraction, against
run 22's: insertion 3.207 / 1.778 / 1.181 ns and every skew within 7 ps. The
first comparison on the sign-off side read the development folder's 1.4
sign-off, which is older than run 22, and failed by up to 61 ps; against run
22's parasitics it passes.

The worst paths through the new gates at ss, on the flow's extraction
(``make lp-eco-paths``), start at ``smp_trig_west`` and end at
``u_table.ignored_count[6]``: setup +5.543 ns in ``func`` and +32.210 ns in
``shift``, hold +1.924 ns in both. The worst runs through the old term and
the ``eco_step`` mux (0.60 ns), which drives its six loads 150 um away.

Testbench and proofs
--------------------

``equiv`` against the resynthesized 1.5 RTL and ``rtl`` against the 1.5
sources pass. The bench has twelve runs at most, so the closed-state runs
join the trigger run (both segment modes, 320 closed-state triggers across
saturation, triggers on invalid words, the arm bit and ``rst_acq_n`` in the
closed state) and the single trim bits join the trim run. The sign-off's
bench passes all 12 runs. On 1.4's RTL the trigger run fails (``status
000c0201 ... shows ignored-trigger count 0, the read rule wants 1``) and so
does the trim run, whose closed-state words now count. With the status watch
moved, all 12 runs pass in the four-state simulator too, the restart run
included. The four-state check, the white-box count and its three faulty
copies, the scan shift through every chain and the floorplan and scan check
pass on 1.5.

A first trigger run sent three triggers once a read had shown the restart,
and failed in the segmented part (``trigger taken 262.2 ns after the fall is
not shown inside the restart``): the restart can end a few cycles after the
first read that shows it. It now sends one trigger at once, which the
restart holds. The test still rests on the restart outlasting that read.

What failed or went unchecked
-----------------------------

- The electrical check of the first trial, the held li1 layer and the first
  trigger run, as above.
- Mutants: 29 of 30 caught and 19 of 20 in control (1.4: 27 and 19), with
  mutants 2 and 26 now caught by the trim run; survivors 0 and 95 as in 1.4.
  No drawn mutant fell in the new term. Faults put in by hand in the four-
  state simulator (a count while restarting, from an invalid word, without
  the clear of a restart or of ``rst_acq_n``, a published step one edge
  early) all fail the trigger run. Coverage 98.852% of lines and 98.408% of
  branches. The netlist simulation (``gatesim``) passes its 24 items.
- The spare logic rests on the old step term being zero whenever state bit 1
  is high, which the equivalence check proves for the netlist as a whole.
- The read gates and the clock slew of 1.4 stay as they are (run 23).
