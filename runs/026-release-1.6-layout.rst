Run 26: release 1.6, the mended RTL and the revision's flow on a new netlist
============================================================================

Release 1.6 mends six faults of the RTL of every release (plan, Release
1.6) and is laid out anew by the power revision's flow. This run covers the
mends in simulation, the trial layouts that made the flow hold on a new
netlist, and the partial sign-offs that judged them. Every layout ran in
the development folder at 8 threads. The release run is run 27.

The mends in simulation
-----------------------

Each mend was made in a copy of release 1.5's sources and merged into
``lp/pkd-1.6.patch`` (8c8c0d0). The testbench's new checks were written
apart, from the interface and the faults' expected results, and each failed
on 1.5's RTL in the four-state simulator before any mend was merged.
``make lp16-faults-bad-case`` repeats that on every build:

.. code-block:: none

   1.5's RTL: +test=triggers fails on differ from running with segment count
   1.5's RTL: +test=restart fails on read ff23ff2a, expected word 1152
   1.5's RTL: +test=restart fails on counts after closed
   1.5's RTL: +test=resets fails on first read of 1004 after a read reset
   1.5's RTL: +test=scan fails on concurrent assertion failed
   state crossing: 600 transitions, 7963 reads checked (4569 outside a restart),
     52 clk_rd edges between the arrivals of two state bits
   BENCH FAIL state crossing: 52 failures

On 1.6's sources the twelve runs pass in the four-state simulator (about
29 s), the state crossing passes with 51 edges between two arrivals, and the
sign-off's bench (Verilator) passes. Synthesis of 1.6 gives 36,075 cells and
10,084 registers (1.5: 36,122 and 10,023); the assertions' simulation-only
flag leaves no cell. At ``QUEUE_DEPTH`` 16 the bench passes in the
four-state simulator but for ``+sweep=clear``, which fails there on 1.5's
sources too ("segment count read 1, only 0 written"); it was not traced.

The testbench first allowed ``rd_req_ready`` to rise up to edge 8 after a
read reset, in case the mend of the first read moved it. The mend keeps
edge 3, so the exact checks were put back before the merge. A check that the
status read that first shows closed holds the final segment count was added
after the design review of 1.6 (case F1), at ecb1215.

Trial layouts
-------------

The revision's flow first laid out 1.5's RTL in ``build/pkd_lp16`` with 1.4's
settings. Its sign-off passed 28 checks and failed two items that 1.4 had met
by margin alone:

.. code-block:: none

   FAIL  clocks  slew/func/tt_025C_1v80: 164.87 ps (at most 150),
         u_table.g_entry[1].word0[0]$_DFF_P_/CLK; 2 of 10121 pins over
   FAIL  goals   clock_skew_ns: 0.6117 (at most 0.6)

The slew was a leaf gate copy driving two table registers 240 um apart
(0.050 pF of wire): the leaf step estimated the wire at 0.55 of the pins'
half-perimeter. The skew figure in shift ran from spare flops at 4.545 ns to
a lockup latch at 5.156 ns at ss, a latch on a gated leaf whose falling
arrival came 0.43 ns after its rising one. Each fix became a setting of
``lp/pkd_lp16_settings.tcl`` (eeda5fa, 2e30ca2), and each was judged on the
sign-off's clocks check alone before the next layout.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Layout
     - Clock slew at tt
     - Skew figure
     - What it showed
   * - 1.4's settings
     - 164.9 ps
     - 0.612 ns
     - gate copy over two far registers, latch on a gated leaf
   * - half-perimeter floor, latches on free leaves
     - passes
     - 0.712 ns
     - spare flops on their own ``clk_rd`` leaf at 4.722 ns, the latch alone
       on a free leaf still at 5.433 ns
   * - early leaves padded (0.25 ns under the mean), late latch a stage up
     - 157.2 ps
     - 0.416 ns
     - a ``clkbuf_1`` pad on a south capture leaf
   * - pads held within 0.2 ns of slew at ss
     - 130.4 ps
     - 0.416 ns
     - clocks pass
   * - 1.6's RTL (provisional patch)
     - 130.3 ps
     - 0.498 ns
     - whole sign-off: 29 passed, crossings failed
   * - synchronizer stage no longer ends a domain (b4659fc)
     - 132.3 ps
     - 0.600 ns
     - table leaves at 4.652 ns, south strip capture at 5.251 ns
   * - leaves padded up to 0.45 ns under the latest register
     - 132.3 ps
     - 0.584 ns
     - 15 leaves padded
   * - up to 0.4 ns under the latest (2e30ca2)
     - 132.3 ps
     - 0.541 ns
     - 85 leaves padded

The whole sign-off of 1.6's RTL on the provisional patch passed every check
but crossings and the record:

.. code-block:: none

   FAIL  crossings  synchroniser/u_publish.level0_gray: u_publish.level_gray[45] to
         u_receive.u_level_sync.first_stage[45]: stage 1 of 2 must feed one flip-flop of
         its own clock and nothing else, and feeds scan_lockup_0_0, ...
   PASS  mutants    survivor 1 (u_publish.level_next[90] stuck at 0), survivor 95 (control)
   figures: power_mw=92.025 setup_slack_ns=0.27465 hold_slack_ns=0.10413 clock_skew_ns=0.4983

The chain order had put that synchronizer's first stage last in the
``clk_rd`` domain, so it fed the lockup latch into ``clk_acq``, whose D is no
scan pin. ``stitch_guard_crossings`` ends each domain on the nearest flop
that is not a first stage, and the next layout moved one flop
(``u_receive.u_level_sync.second_stage[43]`` ends its domain). Its partial
sign-off (structure, crossings, electrical, slack, bench, clocks) passed,
but its skew figure read 0.6002 ns, so the release run started on it was
stopped after four minutes and the pad rule was widened. The first widened
layout named its pads after the leaf drivers, whose brackets broke the
sign-off's parasitics (``STA-1670 ... syntax error``); the pads now take
names of their own.

.. list-table:: Setup and hold of the trial layouts at ss, sign-off extraction (ns)
   :header-rows: 1

   * - Layout
     - Setup func
     - Setup shift
     - Hold func ff
   * - 1.5's RTL, 1.4's settings
     - +2.842
     - +1.336
     - +0.103
   * - 1.6's RTL, provisional patch
     - +2.178
     - +0.275
     - +0.104
   * - 1.6 at 2e30ca2 (DEF 601a92ba95a77076b670f3a54c2c5dc7)
     - +2.904
     - +1.424
     - +0.101

The worst shift path in every layout runs from ``rst_acq_n``, which the
reset synchronizer passes through in shift, to the enable of a leaf copy of
the published registers' clock gate. The provisional layout read +0.275 ns
there; the layouts after it read +1.42 ns.

What failed or went unchecked
-----------------------------

- ``make bench-verilator`` (seed = run number) fails runs 3, 6 and 8 at
  start-up ("armed, but level 1 count reads 611811507" at 614 ns) on 1.5's
  sources and on 1.6's alike; the sign-off's own Verilator runs pass. The
  cause was not traced. A Verilator build of the bench at its default
  optimization took 50 to 70 minutes on this machine.
- The layout rules were judged on the sign-off's clocks check; the skew
  figure keeps 59 ps at 2e30ca2, and a new netlist may need the rule again.
- The design review's case F5 (``rst_acq_n`` during a clear handshake) is
  open, as in every earlier release.
