Run 21: macro clock gates on the power revision
===============================================

The revision (``pkd_lp``) was rebuilt with ``lp/pkd-1.4.patch`` at the pinned
8 threads in the working tree, with trials of the trunk at 4 to 6 threads in
folders of their own. Two whole sign-offs with ``signoff/pkd_lp.toml``
(sign-off 1.6d) ran, on the first layout (06fb786) and on the layout of
ec64030, and a partial one (parasitics, electrical, slack, clocks, power,
placement, routing, corners) on the final layout of e86169c, which run 22
rebuilds from a clean checkout. Release 1.3's figures are those of run 20 on
the database kept from that run.

Cause
-----

The split of release 1.3 with the macros by port (``make
lp-power-split-macros`` on 1.3's routed database and its own activity) shows
that the macros' Liberty power is their clock pins: port 0 16.57 mW, port 1
11.05 mW, leakage 0.14 mW, every macro clocked at 0.15 and 0.10 transitions
a ns. The limits add 24 mW. The standard cells' levers of run 19 were worth a
few milliwatts against the 3.54 mW that 1.3 missed by.

Power
-----

.. list-table:: Split at tt on the flow's extraction, sign-off activity of each build (mW)
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - 1.3 (run 20)
     - 1.4 (final layout)
   * - Clock network
     - 20.00
     - 20.29
   * - Register clock pins
     - 10.75
     - 10.77
   * - Registers
     - 3.17
     - 3.20
   * - Combinational logic
     - 4.43
     - 4.46
   * - Buffers and inverters
     - 17.24
     - 17.42
   * - Hold and delay cells
     - 0.46
     - 0.47
   * - Macros, port 0 clock
     - 16.57
     - 9.63
   * - Macros, port 1 clock
     - 11.05
     - 0.60
   * - Macros, leakage and outputs
     - 0.14
     - 0.15
   * - Limits' macro figure
     - 24.00
     - 24.00
   * - Sum
     - 107.80
     - 90.99
   * - Sign-off figure
     - 107.54
     - 90.76

By unit the standard cells moved by at most 0.23 mW (``u_router`` 4.60 to
4.83, ``u_correct`` 5.55 to 5.60, the pass-through 7.06 to 7.12, the
corrected samples 4.65 to 4.55). The 16 gates and 8 closing flops are in the
clock network and the router. The whole split by unit is in
``build/power_lp14/power_split_*.txt``.

The gain by phase comes from ``make lp-bank-duty`` on the revision's sources,
before any layout: 17.38 mW in all, 6.94 on port 0 and 10.44 on port 1, of
which streaming gives 6.22 mW (port 1 alone, since the closing edge keeps
port 0 open in 11,990 of 12,000 streaming cycles), the ring frames 2.81, the
read-back 8.02 and the idle time 0.33. The plan's section on release 1.4
gives the table. At the tree stage, with the activity of the first layout's
sign-off, the macro clock pins read 10.24 mW against 27.62, the same 17.38 mW.
The sign-off's figure fell by 16.78 mW, from 107.54 to 90.76 mW. The
standard cells of the new layout take the other 0.6 mW, mostly in the clock
network (+0.29 mW) and the buffers (+0.18 mW) of the flow's split. Every macro figure rests on the typical-only SRAM
Liberty and is an estimate.

The trunk
---------

The first sign-off (06fb786) failed only ``electrical`` (and the record,
which needs ``--record``):

.. code-block:: none

   fail slew/func/ss_100C_1v60: 1 pins over; worst clk_acq_trunk_east/A 0.5045 ns (at most 0.5)

Its power was 90.75 mW. The new placement gave the gated registers 65 more
gate copies, the trunk one tap more, and the halves met 10 um further east.
On the wide rule the feed changed track at every met4 stripe of the grid
(229 vias, 889 ohm in the flow's SPEF), as 1.3's did (235 vias), but now
0.5045 ns against 1.3's 0.457 ns. ``clk_acq`` insertion at ss was 3.128 ns at
the tree stage and 3.393 ns routed on the flow's extraction, over the 3.35 ns
margin. Trials, each to the last ECO stage, flow's extraction at ss:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Trunk
     - Feed edge
     - Worst tap edge
     - Feed vias
     - Insertion, tree stage
   * - First layout (halves meet at 1,516 um)
     - 0.511
     - 0.522
     - 229
     - 3.128
   * - Halves meet within 1,480 um
     - 0.514
     - 0.527
     - 
     - 3.122
   * - Halves within 1,400 um
     - 
     - 0.568
     - 
     - 3.096
   * - Feed three times the width
     - 
     - 
     - 
     - 3.274
   * - Within 1,480 um, feed at twice the spacing
     - 0.501
     - 0.529
     - 221
     - 3.122
   * - Feed at twice the spacing
     - 0.514
     - 0.531
     - 
     - 3.122
   * - Feed driver a third or half way along
     - 
     - 
     - 
     - 3.182
   * - Feed at twice the width, default spacing
     - 0.521
     - 0.518
     - 211
     - 3.133
   * - Feed on the default rule (ec64030)
     - 0.379
     - 0.493
     - 89
     - 3.069
   * - Every trunk net on the default rule (e86169c)
     - 0.367
     - 0.414
     - 
     - 3.128

The second sign-off, on ec64030, passed every check but ``goals`` (the
pending row, read before it was removed) and ``record``: power 90.85 mW,
setup +2.430 ns at ss in ``func`` and +0.587 ns in ``shift``, skew figure
0.486 ns. Its clock slew at tt read 144.96 ps at a spare flop, against the
140 ps that the trees keep. The leaf buffer of that flop drove ten sinks over
120 um: 0.129 ns at tt on placement estimates, 0.148 ns routed. ``lp/cts.tcl``
now sizes up a leaf buffer whose sinks see more than 0.125 ns at tt on
estimates (one buffer). With that change the halves' far taps rose to
0.549 ns on the flow's extraction, so every trunk net went to the default
rule as well (e86169c), and the worst tap edge fell to 0.414 ns.

Results
-------

Sign-off figures of the final layout (partial sign-off, sign-off's
extraction), beside run 20:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3
     - 1.4
   * - Setup, func at ss / tt / ff
     - +2.087 / +5.083 / +5.483 ns
     - +2.907 / +5.174 / +5.556 ns
   * - Setup, shift at ss / tt / ff
     - +1.579 / +6.894 / +9.083 ns
     - +1.065 / +6.842 / +9.110 ns
   * - Hold, func at ss / tt / ff
     - +0.483 / +0.195 / +0.094 ns
     - +0.310 / +0.160 / +0.098 ns
   * - Hold, shift at ss / tt / ff
     - +0.360 / +0.193 / +0.094 ns
     - +0.465 / +0.202 / +0.098 ns
   * - Clock slew at tt
     - 132.2 ps
     - 144.1 ps (a gate copy at ``sdlclkp_4``)
   * - Skew figure (all trees in shift)
     - 0.530 ns
     - 0.566 ns
   * - Power
     - 107.54 mW
     - 90.76 mW

The worst shift path at ss is a ``set_max_delay`` path from ``rst_acq_n``
through its bypass in shift to a clock gate of the published counts, as in
1.3's first layout.

Own checks on the flow's extraction of the final layout:

.. list-table:: Insertion with derates / skew without, ns
   :header-rows: 1
   :widths: 20 26 27 27

   * - Domain
     - ss
     - tt
     - ff
   * - ``clk_acq`` 1.3
     - 3.322 / 0.444
     - 1.823 / 0.214
     - 1.230 / 0.151
   * - ``clk_acq`` 1.4
     - 3.186 / 0.463
     - 1.738 / 0.228
     - 1.153 / 0.156
   * - ``clk_rd`` 1.3
     - 3.768 / 0.475
     - 2.048 / 0.237
     - 1.360 / 0.161
   * - ``clk_rd`` 1.4
     - 3.516 / 0.407
     - 1.892 / 0.201
     - 1.258 / 0.138
   * - ``clk_ring`` 1.3
     - 2.580 / 0.246
     - 1.400 / 0.133
     - 0.931 / 0.091
   * - ``clk_ring`` 1.4
     - 2.548 / 0.151
     - 1.379 / 0.078
     - 0.919 / 0.051

The latest macro clock pin (``make lp-macro-latency``) arrives at 2.988,
1.624 and 1.078 ns on ``clk0`` and 3.470, 1.890 and 1.255 ns on ``clk1`` at
ss, tt and ff, against 3.140, 1.746, 1.181 and 3.663, 2.005, 1.334 ns in
1.3. At the tree stage ``clk_acq`` insertion at ss was 3.128 ns on
estimates (1.3: 3.060).

.. list-table:: Other figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3
     - 1.4
   * - Hold and delay cells, share
     - 1,669, 1.49%
     - 1,417, 1.42%
   * - Largest share needed, one corner and mode
     - 0.66% (ff, shift)
     - 0.62% (ff, shift)
   * - Cells synthesized / placed
     - 36,080 / 62,434
     - 36,188 / 62,760
   * - Cell area, utilization (sign-off)
     - 664,117 um2, 51.64%
     - 668,745 um2, 51.72% (run 22)
   * - Scan flops on the chains
     - 10,015
     - 10,023
   * - Gate enables at ss, func / shift
     - 
     - +7.542 / +33.385 ns setup, +1.123 / +1.123 ns hold

Functional slack at ss after each stage (``make lp-stage-slack``, flow's
estimates or extraction, no OCV):

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.3
     - 1.4
   * - Detailed placement
     - +2.244
     - +2.055
   * - Clock trees
     - +2.938
     - +2.668
   * - Global route
     - +3.158
     - +3.034
   * - Detailed route
     - +2.841
     - +2.798
   * - Last ECO
     - +1.772
     - +2.728

The five worst functional paths at ss on the final stage:

.. code-block:: none

   +2.728  u_pyramid.stage_start[1] -> u_pyramid.u_level1.g_upper.u_word_gate.u_gate/GATE
   +2.728  u_router.g_bank[3].u_queue.write_pointer[2] -> u_router.g_bank[3].u_queue.g_entry[2].stored[1]/D
   +2.762  u_pyramid.stage_start[1] -> u_pyramid.u_level1.g_upper.u_word_gate.u_gate_leaf1/GATE
   +2.796  smp_data_west[120] -> u_correct.product_high[15][10]/D
   +2.811  u_router.g_bank[3].u_queue.write_pointer[2] -> u_router.g_bank[3].u_queue.g_entry[2].stored[2]/D

The worst macro gate enable is bank 5's write gate, from its queue's
occupancy count, at +7.542 ns in ``func``.

The placed picture with the gates in red and the spares in black is
``doc/images/placed_lp.png``, and the routed one ``doc/images/routed_lp.png``.

Function checks
---------------

The locked bench passed on the gated sources (18 of 18 items, 16 samples a
cycle, no word lost, latency 3), with mutants 27 of 30 and 19 of 20 (survivors
0, 2, 26 and 95, as in 1.3) and coverage 98.85% of lines and 98.41% of
branches. One mutant of the draw now sits on ``write_closing`` and is caught.
The four-state check and the white-box count passed on the revision's
sources. ``make lp-closing-bad-case``: the scan run fails on the copy without
the closing edge at ``level 0 word 348 ... read xxxxxxxx``. The gate and
readout proofs pass and refuse their three copies, and ``make
lp-equivalence`` with the gates bypassed is equivalent, not equal without the
bypass.

Failed or not checked
---------------------

- The 140 ps that the trees keep at tt is missed by 4 ps (144.1 ps at a gate
  copy already at its largest size), within the 150 ps limit.
- The read gates come out of the tree stage as ``sdlclkp_1``, which was not
  traced, and the ``clk1`` pins see up to 0.163 ns at tt on the flow's
  extraction. The sign-off's clock slew leaves the macro pins out.
- The gates' proofs cover neither shift, nor the first edge after power-up,
  nor delays. The equivalence checker does not see the logic in front of the
  gates.
- The record check needs ``--record``, which run 22 gives.
