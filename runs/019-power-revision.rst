Run 19: the power revision, its power split and three attempts
==============================================================

The power revision (``pkd_lp``) was built from release 1.1's patched sources
at the pinned 8 threads in the working tree, with the trials of the tree and
of placement at 3 to 6 threads in folders of their own. One whole sign-off
with ``signoff/pkd_lp.toml`` (sign-off 1.6d) ran on the first layout, and a
second on the layout of the scripts of 3e2a585. Power figures of the flow's
own are read by ``flow/power_split.tcl`` at tt on the flow's extraction, with
the activity of the sign-off's simulation of the workload. A layout that no
sign-off has simulated takes the activity of the first layout's sign-off,
pin by pin, which makes it an estimate (marked *est.* below).

Power split of release 1.1
--------------------------

On 1.1's routed database with 1.1's own sign-off activity, the groups add up
to 85.93 mW and, with the limits' 3 mW for each macro, to 109.93 mW, against
the sign-off's 109.72 mW on its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group (mW)
     - 1.1
     - First layout
     - Release 1.3 (run 20)
   * - Clock network
     - 19.68
     - 20.45
     - 20.00
   * - Register clock pins
     - 13.65
     - 10.75
     - 10.75
   * - Registers
     - 3.10
     - 3.16
     - 3.17
   * - Combinational logic
     - 4.27
     - 4.40
     - 4.43
   * - Buffers and inverters
     - 17.02
     - 17.06
     - 17.24
   * - Hold and delay cells
     - 0.45
     - 0.47
     - 0.46
   * - Macros, Liberty and limits
     - 51.76
     - 51.76
     - 51.76
   * - Sign-off figure
     - 109.72
     - 107.90
     - 107.54

By unit, 1.1's standard cells spend 6.81 mW on the pass-through and 4.49 mW
on the corrected samples, most of it in the buffers of their long wires,
6.07 mW in the correction, 5.19 mW in the router, 4.08 mW in the pyramid and
3.93 mW in the readout, whose buffers take 3.10 mW. In the first layout the
correction falls to 5.52, the router to 4.60 and the pyramid to 2.72 mW, all
in their registers, and the clock network rises by 0.77 mW. The whole split
by unit of each build is in ``build/pkd_lp/reports/power_split_*.txt``
(``make lp-power-split``).

The activity of 1.1 showed 2,165 flops that ``clk_acq`` clocks at full rate
while they hold their value in at least 97% of the cycles, 6.44 mW with
their clock pins. The largest groups were the router's commit counts
(0.55 mW), the published Gray counts (0.47 mW), the correction's trims
(0.76 mW), the synchronizers of the level counts in ``clk_rd`` (0.74 mW,
left alone), and the pyramid's table words, held pairs and extremes. Of the
buffers' 17.0 mW, 13.4 mW is the switching of the nets that they drive.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Attempt
     - What changed, and the cause that called for it
     - Power and what it showed
   * - Synthesis clock gating
     - Gates from the registers' enables, inferred by synthesis.
     - None: synthesis found no enable that it could take (with the
       registers kept by name, and without). The gates went into the RTL.
   * - 1, first layout
     - 23 clock gates in the RTL on the counts, table words and held pairs
       (combinational enables), then value-change gates on the trims,
       published counts and upper-level words, 1,265 flops in all; the
       placer pricing power; the tree's slew aim of 0.2 ns at the leaf
       drivers, twelve to a cluster; 104 spare clusters in a grid.
     - 107.90 mW on the sign-off's figure. Register clock pins fell by
       2.90 mW, the clock network rose by 0.77 mW (163 more gates and
       gate copies, 17 more tap pads, and clusters in the strips with ``clk_rd`` leaves
       of their own).
   * - 2, transport and spares
     - The 2,186 nets of the pass-through and corrected samples at twice the
       spacing on met3 and met4; 96 spare clusters with those of the strips
       over the banks; the trunk split weighted east and taps of at most 38
       leaf drivers for the trunk edges (below).
     - 107.6 mW est. with the spacing rule and the spares (83.53 mW of
       standard cells and macro Liberty against 84.06): the buffers fell by
       0.12 mW and the clock network by 0.56 mW. With the trunk held
       under its slew limit (taps of 38) the second sign-off read
       107.54 mW.
   * - 3, slack for power
     - The placer also gave setup slack beyond the target for area and
       power, on top of attempt 2; and, at the tree stage, the cheaper
       trees of the table below.
     - 107.7 mW est.: the placement lost 1.1 ns of functional slack and the
       buffers fell by 0.19 mW, but the clock network rose by 0.28 mW. Every
       cheaper tree raised ``clk_acq`` insertion by 0.06 to 0.24 ns at the
       tree stage, past the 3.35 ns margin once routed.

Tree trials at the tree stage, ``clk_acq`` insertion at ss with derates on
placement estimates, and the clock network's estimate at the workload (the
first six on 1.1's sources, the rest on the revision's):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Trees
     - Insertion (ns)
     - Clock network (mW)
   * - As 1.0
     - 3.065
     - 19.76
   * - Slew aim 0.15 ns
     - 3.080
     - 19.90
   * - Twelve leaf drivers to a cluster
     - 3.053
     - 19.48
   * - Slew aim 0.2 ns, twelve to a cluster (kept)
     - 3.053
     - 18.98
   * - Slew aim 0.25 ns, sixteen to a cluster
     - 3.128
     - 18.88
   * - Slew aim 0.3 ns, twelve to a cluster
     - 3.127
     - 18.19
   * - Revision: taps of 35 leaf drivers
     - 3.014
     - 21.87 (model)
   * - Taps of 42
     - 3.139
     - 21.72 (model)
   * - Taps of 42, no ``clkbuf_16`` in the trees
     - 3.254
     - 21.27 (model)
   * - Taps of 42, gate copies of 0.05 pF
     - 3.154
     - 17.59 (model)
   * - Taps of 38 (kept)
     - 3.060
     -
   * - Taps of 38, gate copies of 0.045 pF
     - 3.145
     -
   * - Taps of 38, gate copies of 0.05 pF
     - 3.154
     - 

Release 1.0 closed at 3.35 ns on the flow's extraction from 3.068 ns at its
tree stage, so about 0.28 ns comes on in routing. The rows marked *model*
set the clock pins from the enables' duty, not by name, and read higher
than the sign-off's simulation. They are compared with each other only. The
last two were stopped during routing, once their tree-stage insertion had
shown them 0.09 ns later than the kept trees, and their power was not read.

Trunk edges
-----------

The first sign-off failed ``electrical`` on the ``clk_acq`` trunk:

.. code-block:: none

   fail slew/func/ss_100C_1v60: 8 pins over; worst clkbuf_0_clk_acq_tap_19_clock/A 0.5266 ns (at most 0.5)

The revision's gates add leaf drivers, so the trunk carried 59 taps (37 on
the east half) where 1.0 had 56. On the flow's extraction, which reads a few
percent higher than the sign-off's, the worst tap edges at ss were:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trunk
     - West half
     - East half
     - ``clk_acq`` insertion, routed
   * - Release 1.0
     - 0.479 (22 taps)
     - 0.473 (34)
     - 3.347
   * - East load weighted 1.2
     - 0.556 (24)
     - 0.442 (33)
     - 3.344
   * - Weighted 1.1
     - 0.527 (24)
     - 0.457 (35)
     -
   * - Trunk rule three times the track width, weighted 1.0
     - 0.697 (21)
     - 0.572 (36)
     -
   * - Taps of 38, weighted 1.05 (kept)
     - 0.484 (21)
     - 0.490 (35)
     - 3.322

With the east weighted 1.1, the tree-match ECO stopped twice, first on
``ODB-0370`` (the head of the ``scan_clk`` feed of ``clk_ring``, which it
had just held) and then on ``ODB-0372`` (the pad's net), when it took back a
pad that no size fitted. No earlier build had reached that branch. The
revision's copy frees the cells and nets first and holds them again after
(``lp/eco_skew.tcl``).

The second sign-off, on the layout of the scripts of 3e2a585, passed every
check but ``goals`` and ``record`` (no rows yet): power 107.54 mW, and the
sign-off's own skew goal read 0.601 ns against 0.6 ns. That figure spans all
three trees in shift. The tree-match ECO had found the ``clk_rd`` tree
0.165 ns early under ``scan_clk`` and taken its pad back, since no size came
within 0.02 ns of the latest tree. The revision's copy lets a pad pass the
latest tree by up to 0.1 ns, half a pad (c923fca). On that layout a partial
sign-off (parasitics, corners, slack, clocks, electrical, sdc, constrained)
read 0.530 ns of skew, setup +1.580 ns and hold +0.094 ns, all passed.

Proofs and function checks
--------------------------

The equivalence checker proved the netlist of the revision's sources equal to
1.1's patched RTL (mode replace, from the resets, ``scan_en`` at 0), and found
the copy with the first trim gate held shut not equal at ``cor_data[104]``.
A paired, register-by-register proof of the two RTLs was tried first and
refused: the checker reads no parameters on the candidate's word-level
cells. The first version of the bad case cut a clear from a count gate; the
checker ran out of its 480 s without an answer, which counts as no proof but
shows no difference, so the bad case was moved to a gate whose fault shows at
a port within a few cycles.

On the revision's sources the sign-off's bench passed its 18 items (16
samples a cycle, no word lost, one word a ``clk_rd`` cycle, latency 3),
coverage passed, and mutants 27 of 30 and 19 of 20 were caught. Survivors:
0 (1.1's), 2 (bit 1 of ``offset_first`` inverted in the compare of the
second trim gate), 26 (bit 15 of level 3's ``word_data_next`` inverted in the
compare of its gate) and 95 (control, the acknowledge match of
``u_config``). Mutants 2 and 26 sit in the new compares: a trim or a word that
changes in that one bit alone is not loaded. The locked bench has no run in
which a single trim bit changes, so both are listed as weaknesses.

Source copies
-------------

With the make files linked into the copies, a content edit of a flow script
followed by ``make eco-source`` left ``build/eco/src`` as it was:

.. code-block:: none

   make[1]: 'build/eco/src/patched' is up to date.
   before: 1798123509 1419169 1798123509 1419375
   after:  1798123509 1419169 1798123509 1419375

(modification time and inode of ``patched`` and ``rtl/pkd_top.sv``).

Not done or not checked
-----------------------

- The power goal: the best figure is listed in ``signoff/pending``.
- No exception for the shift-only hold cells was written (case L2).
- The estimates marked *est.* and *model* rest on another layout's
  simulation. Only the sign-off's figures are measurements of a layout.
- Macro timing and power rest on the typical-only SRAM Liberty.
