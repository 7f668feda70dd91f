Design review
=============

The plan was checked against the requirements by working concrete cases
through it, and a second reading of the plan added cases 11 to 15. The table
keeps each failing case, the fix taken into the specification and the test or
run that covers it, with its outcome.
Testbench outcomes are from the twelve runs at commit 17c64a0 (run 12), in
Verilator and in the four-state simulator alike, and again in run 13
(5a53455) in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - 1
     - Triggers on consecutive words at R0 = 2: level 0 writes four words a
       cycle, level 1 one, and levels 2 to 5 each flush a partial word at
       every trigger, so nine words a cycle reach eight banks that retire
       eight. Every queue depth overflows, and a dropped word froze its
       level's pointer.
     - high
     - Minimum segment length (closer triggers are ignored and counted),
       emissions staggered by level, a dropped word counted and retired as if
       written. The minimum length was to be the one at which depth 4 never
       overflows. The model's occupancy table shows that no length does at
       R0 = 2, so the minimum is 2 words and ``QUEUE_DEPTH`` is at least 6,
       the worst occupancy found from that spacing on.
     - Model occupancy table at every ratio, for spacings of 1 to 16 words,
       one late trigger and none: depth 4 overflows at R0 = 2 at every
       spacing, and depth 6 holds from 2 words on. Bench ``+test=triggers``:
       40 triggers at the minimum spacing at R0 = 2 with no word lost, then
       a trigger on every word, every second ignored and counted. Router
       unit bench: a forced overflow whose pointer moves on. Passed.
   * - 2
     - A restart cleared the Gray counts in one step while ``clk_rd`` ran
       (level 1 at 683 words changes nine bits), so a read could see 703
       words as valid.
     - high
     - Four-phase clear handshake: ``clk_rd`` holds its copies at zero before
       the clear and releases them after it.
     - Bench ``+test=restart``: counts read on every ``clk_rd`` cycle across
       restarts, never above what was written. ``+test=sweep +sweep=clear``:
       each reset in each part of the handshake. Passed. Zero-delay RTL cannot
       show a count read in mid-change, so that half rests on the crossing
       check.
   * - 3
     - The 33rd trigger rewrote entry 0 while it could be read.
     - high
     - At most 32 segments an acquisition. Later triggers are counted and set
       the table-full flag.
     - Bench ``+test=triggers``: 40 triggers with table reads throughout,
       32 entries, the table-full flag and 8 ignored. Passed.
   * - 4
     - A 12-bit word count in the table wrapped every 54.6 us.
     - medium
     - Three words an entry with a 32-bit acquisition word count.
     - Bench ``+test=triggers`` and model case ``long_segment``: triggers
       5,000 words apart. Passed.
   * - 5
     - Chained channels loaded a frame up to 150 ns apart and restarted on
       different words.
     - medium
     - A new setting stops, clears and arms the path, and the acquisition
       starts at the next trigger, which every channel sees in one word.
     - Bench ``+test=triggers``: a frame in mid-acquisition, then a trigger
       that starts the first segment at its word. Passed.
   * - 6
     - The offset was added two stages after the multiply, so one word could
       take the old gain with the new offset.
     - medium
     - The trims travel with the word through the correction.
     - Bench ``+test=trims``: six trim changes in mid-traffic, every word
       all old or all new. Passed.
   * - 7
     - A ``clk_acq`` reset alone reloaded the last frame or not, depending on
       the number of frames sent.
     - high
     - After ``rst_acq_n`` the configuration is the default. The acknowledge
       side takes the synchronized request as seen without loading.
     - Bench ``+test=resets``: ``rst_acq_n`` after one and after two frames,
       the defaults in the first corrected word after it. Passed.
   * - 8
     - A ``clk_ring`` reset in mid-frame loaded a torn configuration here and
       in the next channel.
     - high
     - The strobe is ignored after reset until seen low, and a frame loads
       only with full length and a matching CRC-8 check field. Otherwise the
       error flag sets.
     - Bench ``+test=ring``: reset in mid-frame, short frame, bad check
       field, four chained channels. Passed.
   * - 9
     - ``clk_acq`` insertion delay reached 3.5 to 4.1 ns to sinks 3 mm east.
     - high
     - Output registers level with the last write port, about 2.3 mm east,
       every sink in the band, a trunk on a wide rule, ungated output
       registers, and a tree on the first floorplan.
     - Insertion-delay script at every corner, and sign-off's output
       budgets. The first tree missed at ss on placement estimates: 4.26 ns
       (run 1, commit 69b1bba), 4.18 ns (run 3, 010b93f) and 4.39 ns (run 4,
       f6f929e). Routed and extracted, run 13 (5a53455): 3.35, 1.84 and 1.24 ns
       at ss, tt and ff with derates on the flow's extraction and 3.24, 1.83
       and 1.24 ns on the sign-off's, and the sign-off's port budgets and
       clocks passed. Met, with 0.15 ns to spare at ss. About 1,400 table
       and count registers lie east of the output registers, and the plan
       no longer forbids it, since the latest sink is a queue register.
   * - 10
     - The specification's 3% drop limit was taken whole while the top's drop
       adds to it, and a feed over every met5 strap hid the drop.
     - medium
     - 3% is this partition's share. Supply pins at the met5 strap ends on
       the west and east edges, and the drop analysed with that feed.
     - Sign-off ``ir`` with edge supply pins. Run 6: 0.20% on each rail at
       108 mW (the macros' 51.8 mW an estimate). Met.
   * - 11
     - One frame re-arms four channels up to 11 ``clk_acq`` cycles apart, and
       a trigger in that window starts some channels and not others.
     - medium
     - Integration rule: the top withholds ``smp_trig`` from the re-arming
       frame or ``rst_acq_n`` until all four channels read armed. After an
       ``rst_acq_n`` pulse the wait starts when the pulse ends, as the
       crossing of the armed bit in the RTL gives.
     - Haifal-PKD interface and Integration notes. Bench ``+test=ring``: a
       re-arming frame through four chained channels, status read throughout,
       triggers during the restart ignored, the next one starting entry 0.
       Passed. It also showed that a channel armed before the frame reads
       armed for up to 81 ns after its strobe falls, so the rule now starts
       the wait 300 ns after the last channel's strobe falls.
   * - 12
     - The last segment is never closed, so its coarse levels and a partial
       level 0 group are never written or published.
     - medium
     - A stop bit in the frame closes every level and publishes every count,
       with level 0 padded to its group of four.
     - Model cases with a stop. Bench ``+test=triggers``: R0 = 16, 32
       segments of 64 words and a stop, every level's count checked against
       the counts that the closing rules give (1024, 256, 64, 32, 32, 32).
       Passed.
   * - 13
     - A second acquisition with unchanged settings could not be started
       without a reset or a deliberately wrong frame.
     - medium
     - An arm bit in the frame restarts the path with unchanged settings.
     - Bench ``+test=restart``: the arm bit with the same settings while
       running, when closed, segmented and unsegmented. Passed.
   * - 14
     - After ``rst_acq_n`` alone, ``rst_ring_n`` alone cleared the request
       synchronizer and its seen copy at different times in running
       ``clk_acq``, and an edge between them loaded the held frame.
     - high
     - Foreign resets clear the receiving half synchronously, through a
       synchronizer, and the request passes two further stages so that the
       clear acts first.
     - Bench ``+test=resets``: ``rst_acq_n`` and then ``rst_ring_n`` at 12
       points of the ``clk_acq`` period, the defaults kept on every word.
       Passed. Zero-delay simulation clears both flops together, so the
       bench cannot show the hazard, and a copy with the synchronizer
       cleared directly passes it too. The sign-off's faults check plants
       that direct clear from ``rst_ring_n`` into the request synchronizer,
       and its crossings check rejects it as a reset crossing that no entry
       lists (faults passed in run 12).
   * - 15
     - With counts as wide as the regions, a long acquisition read as an
       empty one, or as a short one.
     - medium
     - Each level publishes a 32-bit word count whose low bits give the
       region position, with a sticky wrap flag. Valid words follow from
       both (Haifal-PKD interface, Valid words), and a set flag means a full
       region whose oldest word is at the write position.
     - Model case ``wrap`` and bench ``+test=restart``: 3,000 words at
       R0 = 2, levels 0 to 2 past their regions, every covered word read
       back. Passed. The wrap of the 32-bit count itself is out of reach of
       the twelve runs. The white-box run of the implementation plan
       (Verification) deposits counts below 2\ :sup:`32` and reads every
       level across the wrap in model case ``count_wrap``. Passed in both
       simulators when it was added (04e2e33), and in the simulator in
       every ``make ci`` since.

Release 1.1
-----------

The clip flags of release 1.1 were reviewed the same way before their RTL
was written, from the requirements, the plan and the change. The fixes are
in Haifal-PKD interface, Clip flags, and in the plan's section on release
1.1. Case 22 was found while the testbench was written. The tests are in the patched testbench of ``eco/pkd-1.1.patch``, whose
clip tracker holds every status read of the bench to the rule of the
interface, and their outcome is that of run 16.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - 16
     - The first read to show a flag was given one ``clk_rd`` cycle early. A
       read accepted at edge *r* takes the status that the first
       synchronizer stage took at *r*, so with *T* = 1,400 ns and edges at
       1,397, 1,417 and 1,437 ns the read at 1,397 ns, which the rule said
       shows the flag, shows zero.
     - high
     - The rule counts from edge *r*: zero when *r* is at or before *T*, the
       flag when *r* is 15 ns or more after it, one read free between.
     - Bench runs ``trims``, ``restart`` and ``resets``: status read in every
       ``clk_rd`` cycle around each flag set, each read judged by the rule.
       Passed.
   * - 17
     - A limited word in flight when ``rst_acq_n`` falls (sample 255, gain
       255, at edge 100, pin falling before edge 105) sets a flag that is
       never published, while the rule asked a read 13.3 ns later to show it.
     - medium
     - A word sets no flag if the pin falls before its edge *t + 5*. After
       the fall the first read follows the rule, the next is free and later
       reads show zero.
     - Bench run ``resets``: the acquisition reset with flags set, and the
       reads after it. Passed.
   * - 18
     - A flag set by the last word before a restart can meet the ``clk_rd``
       hold of the clear handshake and show in no read, although the rule
       asked for it. No time was given after which old flags read zero.
     - medium
     - Reads from the strobe fall *S* to *S* + 340 ns may show either value,
       and reads from *S* + 340 ns show zero until a new limited sample.
     - Bench run ``restart``: flags set long before a restart, and words
       limited in the last cycles before it. Passed in Verilator. In the
       four-state simulator the run fails, because its status watch gets no
       read there (run 16).
   * - 19
     - A trim load in mid-traffic: offset 0 to +1 at sample 255 and gain 128
       gives a sum of 255 or 256, and ``cor_data`` is 255 either way, so the
       flag alone tells which trims corrected the word, which the
       specification left free.
     - low
     - The flags follow the trims that corrected the word, and are free
       where the first word with new trims is free.
     - Bench run ``trims``: limited lanes with trims loaded in mid-traffic,
       the free words left unjudged. Passed.
   * - 20
     - The crossing bound of 13.333 ns does not count clock latency, so a
       flag can reach the synchronizer up to the difference of the two
       trees' insertion delays later than the rule allowed.
     - low
     - The rule uses 15 ns, the bound and the insertion difference, which is
       under 1 ns at every corner.
     - Sign-off of release 1.1 (run 16): crossings and the 13.333 ns bound
       on ``u_flag_sync``. Passed.
   * - 21
     - The plan did not name the patch, the ECO's own sign-off, its
       equivalence to the patched RTL or the tests of bits 18 and 19.
     - low
     - The plan's section on release 1.1 gives them.
     - Run 16. Passed.
   * - 22
     - ``rst_rd_n`` alone with a flag set: the interface said that the first
       read after the release shows the flag, but the read accepted at the
       fourth ``clk_rd`` edge, the first that can be accepted, shows zero
       while the copies are still held.
     - low
     - The interface gives zero at edge 4 and the flags from edge 5.
     - Bench run ``resets``: the flag reads 0 at edge 4 and 1 from edge 5.
       Passed.

Release 1.2, the 90 MHz grade
-----------------------------

The plan and limits of the 90 MHz grade were given an independent review in
the same way, from the requirements and the plan. The fixes are in the plan's
section on release 1.2 and in ``signoff/pkd_90.limits.toml``. The review also
worked through the rules that depend on the ``clk_acq`` period, and found each
of these to close at 90 MHz: one Gray step in flight under the 11.111 ns bound
at 1.8 steps a ``clk_rd`` cycle, the ``rst_acq_n`` order of the count copies,
the clear handshake, the frame transfer within four ``clk_ring`` cycles, the
read rule of the clip flags, readout latency and throughput, the locked
testbench, whose time checks scale with the ``clk_acq`` period, the reset
bound in shift mode, the spacing of capture pulses, power and IR drop (about
130 mW and 0.24%), and room in the outline for a larger netlist. The read rule
of case 20 holds under the 11.111 ns bound, because a flag then reaches its
synchronizer less than 12.2 ns after *T* (the bound and an insertion
difference that the grade's trees also keep under 1 ns at every corner), well
within the 15 ns that the interface gives.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - G1
     - The limits were first drafted with the west and east budgets scaled
       with the period (4.42, 5.58, 5.00 and 5.58 ns), which no neighbouring
       block had agreed to. A pass-through output path of 4.9 ns then passes
       the block's sign-off at 11.111 ns, and misses by 0.89 ns on the chip
       if the trigger block keeps its 6.7 ns.
     - high
     - The budgets stay at 5.3, 6.7, 6.0 and 6.7 ns, which leaves the block
       5.41, 4.01, 4.71 and 4.01 ns. A path from a pin to a register, or
       from an east output register level with the last write port, meets
       them.
     - Sign-off port budgets in ``func`` at ss, tt and ff on ``pkd_90``.
       Run 17: the budgets are read as given and every port path meets
       them at every corner. Passed.
   * - G2
     - The sources of the grade carried the design file of 1.1, which gives
       ``clk_acq`` as 13.333 ns, so the sign-off would have run the bench and
       the power workload at 75 MHz. The power check then fails, because the
       period of the workload is 20% longer than that of the mode it signs
       off.
     - high
     - The grade has a design file of its own, that of 1.1 with ``clk_acq``
       at 11.111 ns, and no RTL change.
     - Sign-off bench and power on ``pkd_90``, with the workload figures read
       at 11.111 ns. Run 17: 16 samples a cycle, no word lost, one word a
       ``clk_rd`` cycle, latency 3, and 127.3 mW at the grade's clock.
       Passed.
   * - G3
     - A grid of the grade's own would move the supply pins, the 140 met5
       strap ends of each rail on each edge. The frozen check skips supply
       pins, and neither LVS nor the drop analysis sees the move, but the
       chip's straps would miss the block's pins.
     - medium
     - The strap ends keep the width, pitch and offset of 1.0, and the LEF of
       the grade must equal that of 1.0, supply pins included.
     - ``make grade-lef`` compares the two LEF abstracts and fails on any
       difference, antenna figures apart. ``make grade-lef-bad-case`` moves
       ``smp_valid`` by 2.72 um and the west end of a ``vccd1`` strap by
       1 um, and cuts a copy short. ``make grade-lef`` passes on the LEF of
       the grade, and the bad case is refused on each of its three faults.
   * - G4
     - The setup margin of the grade is not the 2.2 ns of 1.0. With the
       function of 1.1 the worst path at ss is the word flag, at +1.14 ns at
       13.333 ns and about -1.08 ns at 11.111 ns on the placement of 1.1,
       and sizing its carry chain back up gains only about 1 ns.
     - medium
     - The word-flag path is traced first, at placement. An RTL change to it
       must keep the cycle of the flag, and the locked testbench must pass.
     - Placed timing at ss, with the path table in the run record of the
       grade. At placement with ideal clocks, ``u_correct.rounded`` to
       ``u_correct.word_high`` has +2.09 ns at 11.111 ns through six
       ``fa_1`` carry stages, so the RTL was not changed.
   * - G5
     - A third sign-off bench in CI builds the patched sources once more
       (17 to 20 minutes), on top of a CI of 20.8 minutes.
     - low
     - CI runs only the bench of the grade, without mutants or coverage,
       since the grade has no RTL of its own. The full function checks of
       the sign-off on ``pkd_90`` run in ``make signoff``.
     - CI time: ``make ci`` from a clean clone with an empty HOME, beside a
       sign-off, passed in 16.4 minutes at e90370b, of which the grade took
       about 3 minutes. Passed.
   * - G6
     - The locked row ``*`` of ``tb/pending`` admits pending rows for
       ``pkd`` and ``pkd_eco`` too, so a regression of 1.0 or 1.1 could be
       listed instead of fixed.
     - low
     - None in the locked file. Releases 1.0 and 1.1 must still end with
       SIGNOFF PASS, which a pending row does not give.
     - ``make signoff`` on all three configurations. Run 18: ``SIGNOFF
       PASS`` on ``pkd``, ``pkd_eco`` and ``pkd_90`` with no pending row,
       and the final DEFs of 1.0 and 1.1 as released. Passed.

Release 1.3, the power revision
-------------------------------

The plan and limits of the power revision were given an independent review in
the same way, hunting what breaks in ordinary operation, at mode changes and
against the budgets. Its figures are estimates from the documents and run
records; no flow was run for them. The fixes are in the plan's section on
release 1.3. The review found two things to close: an exception on the D pins
of scan flops in shift, since ``scan_en`` selects the scan input and capture
pulses come one clock at a time, and the comparison of the revision's power
with 1.1's, which is read on the same workload with the same start-up and
frames.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - L1
     - The tree levers first named (the trunk's wide rule, smaller leaf
       drivers, fewer copies of the leaf gates) raise ``clk_acq`` insertion
       and clock slew where 1.0 closed with 0.15 ns and 13 ps to spare
       (3.35 ns at ss, 137 ps at tt). A coarser gate above the leaf gates adds
       about 0.41 ns at ss, 3.76 ns in all. The trunk's net takes about
       0.1 mW.
     - high
     - The wide rule stays. A new gate replaces a leaf gate and never nests,
       the output registers stay ungated, and every tree change keeps
       3.35 ns at ss and 140 ps at tt.
     - The project's clock check on both extractions and the sign-off's
       clock slew, run 20: ``clk_acq`` insertion at ss 3.322 ns on the
       flow's extraction, clock slew at tt 132.2 ps. 31 new gates, none
       behind another, output registers ungated. Every cheaper tree that was
       tried raised the insertion at the tree stage by 0.06 to 0.24 ns and
       was not kept (run 19). Passed. The power goal stays open. In
       release 1.4 the trunk's nets left the wide rule, which on the
       revision's new placement changed track at every met4 stripe and gave
       a 0.5045 ns edge at ss (run 21).
   * - L2
     - The 858 hold cells that only shift asks for save no power at this
       workload: 673 sit on ``clk_ring`` to ``clk_acq`` configuration bits,
       static once the frame loads, and 181 on Gray counts. An exception in
       ``constraints/pkd_shift.sdc`` would change the hold stages of 1.0 and
       break its rebuild byte for byte.
     - medium
     - The exception would be an area item, in the revision's own shift
       constraints, narrowed and proven. The levers come from the power
       split.
     - The split of run 19 puts hold and delay cells at 0.45 mW of 1.1's
       109.7 mW. No exception was written, so the revision's shift
       constraints are those of 1.0, and 1.0's final DEF is rebuilt byte for
       byte in run 20. Passed.
   * - L3
     - A spare flop with its clock pin tied off fails the project's clock
       check (register clock pins reached by no clock), the shift-tree check
       of the hand-off views and the sign-off's ``constrained`` check. A spare
       scan flop fails the floorplan and scan check (scan flops on no chain).
     - high
     - Spare flops are non-scan, placed after the scan swap, clocked from a
       leaf of their local domain, with data and reset tied.
     - 96 spare ``dfrtp_1``, each on a clock leaf with data and reset
       tied (``flow/spare_list.py`` and its two bad cases). Run 20: the
       floorplan and scan check, the clock check, the hand-off's shift-tree
       check and the sign-off's ``constrained`` check pass on ``pkd_lp``.
       Passed.
   * - L4
     - The locked testbench lets count and handshake mutants survive (0, 90,
       92, 30, 97), so an enable that broke one of those registers would pass
       it, and the sign-off's equivalence compares with the revision's own
       RTL, not 1.1's.
     - high
     - Each RTL hunk is proven equal to 1.1's patched RTL, combinationally or
       by a sequential proof, or dropped.
     - ``make lp-equivalence``: equivalent, from the resets in functional
       mode; the copy with a trim gate held shut is found not equal at
       ``cor_data[104]``. No hunk needed a sequential proof and none was
       dropped. Passed, in run 20 too.
   * - L5
     - A fourth testbench build with its mutants and coverage, a fourth flow
       to global placement and its early check would take CI to about
       40 minutes.
     - medium
     - The revision's bench takes the place of 1.1's in CI where the sources
       differ. 1.1's and the grade's stay in ``make signoff``.
     - ``.ci/run`` from a clean clone of becfd2f with an empty HOME
       passed in 1,204 s (20.1 minutes), with the revision's bench, mutants and coverage
       in place of 1.1's and without the grade's part. Passed.

Release 1.4, macro clock gates
------------------------------

The plan's section on the macro clock gates was read against the testbench,
the flow scripts, the records of release 1.3 and the kit's SRAM views before
the work began, and corrected. Each finding below is covered by a test or run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - M1
     - The gain estimate took a write rate of 8% a bank. The workload runs
       level 0 at two samples a pair, so about 5.3 words a ``clk_acq`` cycle
       go into the eight banks while samples stream, and each bank is
       written in about two cycles of three. The port-0 gates gain mainly in
       the phases without writes.
     - medium
     - The estimate restated as 16 to 19 mW, read at placement and then on
       the sign-off's figure, with the macros' Liberty split by port and the
       gain by workload phase.
     - ``make lp-bank-duty``: port 0 open in 11,990 of 12,000 streaming
       cycles, 17.38 mW estimated gain (6.94 on port 0, 10.44 on port 1).
       The split at the tree stage on the revision's activity: macro clock
       pins from 27.62 to 10.24 mW. Sign-off: 90.85 mW against 107.54 for
       1.3 (run 21). Passed.
   * - M2
     - A gated port 0 leaves the last write selected. The testbench's SRAM
       model registers port 0's select, write and row only at a rising
       ``clk0``, so after a bank's last write the gate keeps them set while
       the clock rests low, and a later port-1 read of that row returns
       unknown data.
     - high
     - Port 0's gate also opens in the cycle after each write, so the macro
       takes one deselected edge.
     - The locked testbench passes on the gated sources (18 of 18 items).
       ``make lp-closing-bad-case``: the copy without the closing edge fails
       the scan run on an unknown read (level 0 word 348), which passes on
       the revision. Passed.
   * - M3
     - The shared leaf step finds a macro clock pin only as a direct load of
       a tree root. Behind a gate the bank pins would join register taps
       (0.1 to 0.2 ns late, with 0.028 ns left under 3.35 ns), the ``clk_rd``
       port taps would be empty and the tree stage would stop.
     - high
     - The revision's own copy of the leaf step, in which a gate that drives
       only a macro clock pin is that macro's leaf driver.
     - ``make lp-macro-latency`` and the clock check, run 21: the four column
       taps and both port taps kept. ``clk_acq`` insertion at ss 3.128 ns at
       the tree stage and 3.186 ns routed on the flow's extraction (1.3:
       3.060 and 3.322), latest ``clk0`` pin 2.988 ns and latest ``clk1``
       pin 3.470 ns at ss, skew at most 0.463 ns. The trunk's nets went to
       the default rule for the feed's edge (run 21), and clock slew at tt
       reads 144.1 ps against the 140 ps kept (150 ps limit). Passed, with
       the slew margin missed.
   * - M4
     - The equivalence checker compares the macros at their pins. Their
       clock pins are tree clocks in 1.1 and gate outputs in 1.4, so it
       reports a difference at each, and a job that read the gates as
       enables would pass without proving anything at the macro pins.
     - high
     - The proof written out: other box pins compared, box clocks shown to
       pulse where 1.1's do with the chip select low plus the closing edge,
       the readout's use of ``dout1`` proven, and the macro's indifference to
       a deselected edge stated as an assumption with its citations.
     - ``make lp-equivalence`` with the macro clock pins moved ahead of their
       gates: equivalent to 1.1's RTL, and not equal without the move.
       ``make lp-gate-proof``: the pulse and readout properties proven by
       k-induction. Refused: a read gate held shut, a write gate without the
       closing edge, a capture one cycle early, a trim gate held shut, and a
       netlist with a gate removed. Passed.

Metal-only ECO (release 1.5)
----------------------------

The plan's first section on the metal-only ECO added a sticky status flag
(bit 20, a trigger in the closed state) that crossed to ``clk_rd`` through
spare flops. It was read against the spare list, the placement, the RTL, the
sign-off's frozen and equivalence checks and the slew limit, and rewritten
before the work began. Each finding below is covered by a test or run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - E1
     - The spares are not where the plan and the integration notes put them.
       All 16 ``clk_rd`` clusters are in the south strip (y 46 to 52 um) and
       none in the north, because ``lp/place_detail.tcl`` compares each
       bank's lower edge with the band's upper edge, which is the north
       banks' lower edge. The flag's synchronizer and its nets would cross a
       bank row with no spare between, 500 to 690 um, which a spare ``buf_2``
       drives past the 0.5 ns slew limit at ss.
     - high
     - The change stays in ``clk_acq`` and uses the existing crossing of the
       ignored-trigger count. The plan and the integration notes state the
       clusters as built, and the placement fix is written down for the next
       base revision, since 1.4's DEF stays as released.
     - Run 23: the spare table by region (band 80, south strip 16, north
       strip 0) and the cause. Run 24: the sign-off's electrical check on
       every rerouted net, worst 0.411 ns at ss. Passed.
   * - E2
     - The planned own proof could not refuse its own bad case. With the flag
       register held at zero, a copy that wires the flag to bit 21 reads zero
       there too and is equivalent.
     - medium
     - The own proof is dropped. Equivalence rests on the sign-off's
       ``equiv`` against the resynthesized 1.5 RTL and its ``rtl`` check.
     - Both checks on the ECO's netlist, run 24. Passed.
   * - E3
     - The flag's path contradicted itself. The clip flags pass through the
       published status register, which since 1.3 sits behind a clock gate
       opened by a compare of every published bit and clears synchronously
       some cycles after reset, so an RTL written that way has a register and
       logic that three spare flops cannot match, and ``equiv`` fails.
     - high
     - The RTL of a metal-only change is written as the logic that the spares
       implement, with no new register.
     - ``equiv`` and the frozen check with no cell added, run 24. Passed.

Release 1.6
-----------

The plan's section on release 1.6 and the new paragraphs of Crossings were
read against the requirements and the interface after the mends were
written, by working cases through them at ``QUEUE_DEPTH`` 6 and 16. The
figures of the plan (closed, the table words, the wait *N*, the restart
bound, the first read after ``rst_rd_n``) were worked through and held, as
did the layout rules against the clock, hold and scan limits.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 22 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and outcome
   * - F1
     - A one-word acquisition with a phase above 0: by the plan's cycle
       counts the segment count steps 14 cycles after acceptance and closed
       rises 14 or 15 cycles after the stop, so the status read that first
       shows closed could carry segment count 0 for a recorded entry 0.
     - medium
     - None in the RTL. A close that meets a start in the pyramid goes one
       cycle later, so the segment count steps before the close leaves
       level 5, and closed follows the idle router by two more cycles. The
       plan states this order.
     - The restart run now also holds the segment count of the first status
       read that shows closed to the count read 2 us later, in four stops
       while words stream. Passed. The one-word case is read at its end
       only, not in that first read.
   * - F2
     - The plan said closed is published two cycles after the last count
       change, which read as one cycle after the count is published, and
       the two launches could then arrive in either order within the skew
       of their clock pins.
     - low
     - The plan corrected: the table raises closed two cycles after the last
       change and the state code takes it one cycle later, two periods after
       the count is launched.
     - Plan, Release 1.6. Text only.
   * - F3
     - "At most one bit in flight" was not true of the clear of a restart
       (110 to 000) or of ``rst_acq_n``, and the codes 100 and 101 had no
       meaning.
     - low
     - The plan states that both wider changes come while the ``clk_rd``
       copies are held at zero, and that 100 and 101 read as none.
     - Plan, Release 1.6; the state crossing simulation covers restarts.
       Passed.
   * - F4
     - The interface's ``rst_rd_n`` rule (the first read shows the published
       values) and its restart and ``rst_acq_n`` rules (reads show zero)
       disagreed when a reset of ``clk_rd`` ends during a clear or a
       ``clk_acq`` reset.
     - low
     - The interface says that a restart or ``rst_acq_n`` holding the copies
       at zero takes precedence.
     - Interface, Clip flags and Resets. Text only.
   * - F5
     - ``rst_acq_n`` falling during a clear handshake: the request's drop and
       the pin race to ``clk_rd``, with no margin between the release of the
       copies and their hold for the reset.
     - low
     - None in 1.6. The race is in every release since 1.0 and is not one of
       the faults mended here. Listed as open.
     - None.
