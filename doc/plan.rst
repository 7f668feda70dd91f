Haifal-PKD implementation plan
==============================

Haifal-PKD is the peak-detect and envelope decimator of one input channel of
an oscilloscope acquisition ASIC. The ASIC has four of them. Each takes 16
8-bit samples per ``clk_acq`` cycle (1.2 GS/s at 75 MHz), trims every lane,
passes the corrected words east to the capture memory controller, and builds
the min/max envelope pyramid that the display processor reads for zoom. The
block is one flat level in sky130hd, named ``pkd`` with top module
``pkd_top``, holding eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It is
delivered to chip integration as a routed block with its hand-off views.

What is seen at the ports and in the registers is defined in Haifal-PKD
interface. This plan gives the structure, the clocking, the floorplan and the
budgets behind it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Enters
     - Source
   * - ``clk_acq``
     - 13.333 ns
     - 0.4 ns
     - west edge, middle
     - ADC clock divided by 16 outside the block
   * - ``clk_rd``
     - 20 ns
     - 0.6 ns
     - north edge
     - display processor fabric
   * - ``clk_ring``
     - 50 ns
     - 1.0 ns
     - north edge
     - configuration ring
   * - ``scan_clk``
     - 40 ns
     - 0.4 ns
     - north edge, west end
     - tester

The functional clocks are asynchronous to one another. Hold uncertainty is
50 ps everywhere. Each functional tree has a ``pkd_clock_mux`` at its root,
selected by ``scan_en``, so ``scan_clk`` drives all three trees in scan shift
and nowhere else.

.. list-table::
   :header-rows: 1

   * - Mode
     - Name in constraints and sign-off
     - Case analysis
     - Clocks
   * - Functional, and scan capture
     - ``func``
     - ``scan_en`` = 0
     - ``clk_acq``, ``clk_rd``, ``clk_ring``
   * - Scan shift
     - ``shift``
     - ``scan_en`` = 1
     - ``scan_clk`` into all three trees

Setup is timed at ss (1.60 V, 100 C) with maximum RC and 5% OCV, hold at ss,
tt and ff (1.95 V, -40 C) in both modes. The SRAM Liberty is typical only, so
the macros take a 10% derate and every macro figure is an estimate.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Module
     - Clock
     - Function
   * - ``pkd_top``
     - all
     - Input registers, two-stage pass-through, east output registers, clock
       muxes, reset synchronizers, scan ports
   * - ``pkd_correct``
     - acq
     - 16 lanes of multiply, round, offset and saturate, three stages, trims
       travel with the word
   * - ``pkd_align``
     - acq
     - Funnel shifter of four 2:1 mux stages (1, 2, 4 and 8 lanes)
   * - ``pkd_minmax_tree``
     - acq
     - Pipelined 16-to-1 min and max, all tree levels out together
   * - ``pkd_pyramid``, ``pkd_level``
     - acq
     - Six levels, pair accumulation, packing, closing words, word counts
   * - ``pkd_segment_table``
     - acq
     - Arming, trigger acceptance, the 32-entry table
   * - ``pkd_bank_router``, ``pkd_bank_queue``
     - acq
     - Eight six-lane write queues, retire tracking, published counts
   * - ``pkd_sram``
     - acq, rd
     - Macro wrapper, port 0 writes on ``clk_acq``, port 1 reads on ``clk_rd``
   * - ``pkd_readout``
     - rd
     - Read port, bank capture, address map
   * - ``pkd_ring``
     - ring
     - Shift register, check field, hold register, transfer request
   * - ``pkd_config``
     - acq
     - Live configuration, restart and stop sequencing, clear handshake
   * - ``pkd_clock_gate``, ``pkd_clock_mux``, ``pkd_sync``, ``pkd_reset_sync``
     -
     - Wrappers of kit cells and synchronizers

Lane order, word packing and closing rules are those of Haifal-PKD interface.
Flat timing across a hierarchy does not apply, because the block has one
level.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - From
     - To
     - What
     - Scheme
   * - ``clk_acq``
     - ``clk_rd``
     - Six published 32-bit word counts
     - Gray code, two-stage synchronizer
   * - ``clk_acq``
     - ``clk_rd``
     - Segment count, ignored-trigger count, drop events
     - Gray code, two-stage synchronizer
   * - ``clk_acq``
     - ``clk_rd``
     - Segment table words
     - Held data, qualified by the segment count
   * - ``clk_acq``
     - ``clk_rd``
     - Acquisition state (armed, running, closed)
     - Three-bit code that changes one bit per cycle, two-stage synchronizer,
       decoded after it
   * - ``clk_acq``
     - ``clk_rd``
     - Status flags (table full, overflow, wrap flags, clip flags)
     - Two-stage synchronizer each
   * - ``clk_acq``
     - ``clk_rd``
     - Clear request, and its acknowledge back
     - Four-phase handshake, two-stage synchronizers
   * - ``clk_ring``
     - ``clk_acq``
     - Held frame, toggle request, and the acknowledge back
     - Held data, toggle synchronizers
   * - ``clk_ring``
     - ``clk_rd``
     - Ring error flag
     - Two-stage synchronizer
   * - each reset pin
     - every other domain
     - Clear of the receiving half of each crossing
     - Two-stage synchronizer, applied synchronously
   * - ``clk_acq``
     - ``clk_rd``
     - Bank contents
     - Inside the macros, ruled by the published counts

Every crossing and asynchronous input is bounded by ``set_max_delay`` of one
``clk_acq`` period (13.333 ns) with the hold check removed. The bound keeps at
most one Gray step in flight, since a count steps at most once a ``clk_acq``
cycle.

A reset pin is asynchronous only in its own domain. In every other domain it
goes through a synchronizer and clears the receiving half of each crossing on
a clock edge, so a running domain never sees two of its registers cleared at
different times. The ring request passes two further stages after its
synchronizer, so that a clear from ``rst_ring_n`` always acts on the request
chain and its seen copy before the dropped request could reach them.

The published counts must never step by more than one Gray code. At
``rst_acq_n`` the published registers first hold their value, and are cleared
at the ninth ``clk_acq`` edge after the pin falls, no sooner than 106.7 ns.
The ``clk_rd`` side takes the pin through its own synchronizer and holds its
copies at zero from its third or fourth edge after the fall, at most 80 ns at
50 MHz, so the copies are at zero before the published values change. A
restart clears them through the four-phase handshake, in which ``clk_rd``
holds its copies at zero before ``clk_acq`` clears and releases them two
cycles after it sees the request drop.

A bank word and the count that covers it cross separately, so the interface
gives the reader of the oldest words a wait *N*. The router's retire line
steps a level's count ``QUEUE_DEPTH`` + 1 cycles after the word is offered
to the queues, which covers a full queue, and a word that finds its queue
empty is in the macro 2.5 cycles after it is offered. A word is therefore
written at most ``QUEUE_DEPTH`` ``clk_acq`` cycles before its count steps,
and the published count follows one cycle later. A count read accepted
15 ns or more after that edge shows it (the crossing bound and under 1 ns
between the two trees). A bank read accepted at a ``clk_rd`` edge takes the
array at the falling edge of the next cycle, 30 ns later. A count read
accepted (``QUEUE_DEPTH`` + 1) ``clk_acq`` periods and 45 ns after a bank
read thus shows every write that the bank read saw. *N* is taken as
(``QUEUE_DEPTH`` + 1) periods + 60 ns, 153 ns at depth 6 and 287 ns at
depth 16, and the 15 ns over the sum cover the difference of the two clocks'
arrivals at the macro pins.

A restart reaches the ``clk_rd`` copies through the same retire line. The
``clk_ring`` edge that samples the strobe low comes within 50 ns of the fall,
the request is in ``clk_acq``'s first synchronizer stage within 15 ns and one
period more, and the restart starts four cycles later, at most 132 ns after
the fall. The path then takes no more words, and the last words offered pass
the queues and the retire line. ``env_idle`` rises ``QUEUE_DEPTH`` + 2 cycles
after the restart starts and the clear request one cycle later. Every read
accepted 15 ns and one ``clk_rd`` cycle after the request rises finds the
copies held at zero. Reads show zero from 100 ns + (``QUEUE_DEPTH`` + 8)
``clk_acq`` periods after the fall, 287 ns at depth 6 and 420 ns at depth
16. The interface states 340 ns + (``QUEUE_DEPTH`` - 6) periods, which keeps
four ``clk_acq`` cycles in hand at every depth.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - West input register
     - 1
   * - Correction
     - 3
   * - Transport register
     - 1
   * - East output register
     - 1
   * - Corrected word on ``cor_data`` after the sampling edge
     - 5

The pass-through is exactly two registers, the first at the west edge and the
second level with the east output registers.

Readout takes three ``clk_rd`` cycles from acceptance to the response. The
request is registered at the accepting edge and drives the bank's port 1 in
the next cycle. The macro registers the address on the following rising edge
and gives its data half a cycle later, after the falling edge. The capture
register takes it on the next rising edge, and the response register one
cycle after. The half cycle is 10 ns at 50 MHz, less 0.6 ns of uncertainty.
The typical Liberty gives 0.38 to 0.53 ns from the falling edge to ``dout1``,
which leaves about 8 ns for the wire to the capture register at the north or
south edge (an estimate, since the macro has no ss view).

Queue sizing
------------

At R0 = 2 level 0 writes four words a cycle, to the four banks of one half of
the bank set, and level 1 writes one word a cycle to the next bank in turn.
The coarser levels write at most one word every four cycles in a steady
stream, but a segment boundary makes every level write its partial word at
once. Each level's words reach the queues one cycle after those of the level
below, and a trigger closer than ``MIN_SEGMENT_WORDS`` words to the last one
is ignored. The model replays every ratio and trigger spacing cycle by cycle
and gives the worst occupancy of any queue.

The fix for case 1 of Design review expected a minimum segment length at
which a depth of 4 never overflows. The model shows that there is none. At
R0 = 2 level 0 keeps each half of the banks busy every other cycle, and at a
segment boundary the coarser levels' closing words reach one bank on
consecutive cycles. A queue of depth 4 then overflows at every spacing from 1
to 16 words, and a single trigger after a first segment of 2,046 words still
puts five words into one queue. Only an acquisition without a second trigger
stays within four words. Offering each level's words two cycles after the
level below, an option of the model (``--stagger 2``), still leaves five
words at R0 = 2. The minimum segment length therefore stays at 2 words, since
a spacing of 1 word overflows depth 6 at every ratio, and the smallest legal
``QUEUE_DEPTH`` is 6, the worst occupancy found at 2 words and above. The
occupancy is a result of search, not a proof, so the sticky overflow flag and
the drop events stay in the status.

.. include:: generated/queue_occupancy.rst

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Flip-flops (estimate)
   * - Write queues at depth 6 (8 banks x 6 words x 44 bits)
     - 2,100
   * - Segment table (32 entries x 96 bits)
     - 3,100
   * - Ring, hold register and live configuration (3 x 280 bits)
     - 850
   * - Published counts and their synchronizers
     - 600
   * - Correction, aligner, trees, pyramid, input and output registers
     - 1,500
   * - Total
     - 8,150

The specification plans about 36,000 cells, with a ceiling of 72,000. The
estimate was made at a queue depth of 8, where each bank's queue comes to
about 2,300 cells because of its enqueue muxes, 18,400 in all. The other
6,050 flip-flops of the table, at about three cells each for the flip-flop,
its load mux and its share of the logic between registers, add about 18,000,
for about 36,000 cells. ``QUEUE_DEPTH`` is therefore the main lever, and it
was set after the first synthesis to the legal depth nearest the plan.

.. list-table:: Synthesis by queue depth
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Registers
     - Run, commit
   * - 8
     - 38,118
     - 10,689
     - 1, 69b1bba
   * - 6
     - 35,059
     - 10,013
     - 2, f847b57

Synthesis counts more registers than the table and fewer cells for each.
Depth 6, the smallest legal depth (see `Queue sizing`_), comes 941 cells
under the plan and was taken.

The size that the sign-off prints is the specification's ceiling of 72,000
cells, which the limits give as ``cells``. The configuration sets a size
ratio of 1, so the sign-off's size check holds the netlist to that ceiling
and not to one and a half times it.

Floorplan
---------

Utilization is standard-cell and macro area over the core area. With about
0.42 mm\ :sup:`2` of cells and 8 x 683.1 x 416.54 um = 2.276 mm\ :sup:`2` of
macros, 46% gives a core of 5.86 mm\ :sup:`2`, which is 3,062 um by 1,914 um
at 1.6:1.

The RTL is frozen at commit 493f33d. Its netlist has 391,674 um\ :sup:`2` of
cells and 2,276,308 um\ :sup:`2` of banks, and 46% of that at 1.6:1 gives a
core of 6,622 sites by 700 rows, 3,046.12 um by 1,904.00 um
(5.800 mm\ :sup:`2`). With margins of 22 sites and 4 rows the die is
3,066.36 um by 1,925.76 um (5.905 mm\ :sup:`2`). The floorplan script holds
that outline. A later RTL change needs a reason from a report, a review or a
failing test, and its record in the runs.

The banks stand in two rows of four, flush with the west edge of the core.
Four macros and three 60 um channels take 2,912 um of the width. The north
row is unrotated (R0), so its read port (``dout1``, ``addr1``) faces the north
edge and its write port faces south. The south row is mirrored about the x
axis (MX), so its write port faces north. Both write ports face the central
band.

.. list-table::
   :header-rows: 1

   * - Strip, from north to south
     - Height
     - Contents
   * - North strip
     - about 80 um
     - Readout control, north banks' read capture, ring, synchronizers
   * - North bank row
     - 416.5 um
     - Four macros, 60 um channels, 15 um halos
   * - Central band
     - about 920 um
     - Input registers, correction, aligner, trees, pyramid and segment
       table in the west part, each bank's queue at its write port, output
       registers at the east end
   * - South bank row
     - 416.5 um
     - Four macros, mirrored
   * - South strip
     - about 80 um
     - South banks' read capture

Data flows west to east along the band. The corrected-sample and pass-through
output registers stand level with the last write port, about 2.3 mm from the
west edge, and drive the east pins through buffers. Soft placement
blockages keep logic out of the channels between macros, so that the south
capture's word and the macro pins have room to route. The strips name where
their logic belongs, but only the port registers are fenced. Fences on the
readout in the north strip, on the south capture in the south strip, on the
queues at their write ports and on the segment table were each tried and
made routing or ``clk_rd`` timing worse (run 4 and run 5), so the placer
keeps the rest by its connections. Signals route on met1 to
met4. Pins are placed by script in bus order along their edges.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, so insertion
delay does not eat them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside (period less budget and setup uncertainty)
   * - Sample bus, west in
     - 5.3 ns
     - 7.63 ns to the west input registers
   * - Pass-through, west in
     - 6.7 ns
     - 6.23 ns to stage 1
   * - Corrected samples, east out
     - 6.0 ns
     - 6.93 ns from the output registers over about 0.8 mm
   * - Pass-through, east out
     - 6.7 ns
     - 6.23 ns from stage 2
   * - Readout, north
     - 8 ns in and out
     - 11.4 ns
   * - Ring, north
     - 17.5 ns in and out
     - 31.5 ns
   * - Scan, in shift
     - 10 ns in and out
     - 29.6 ns

Hold at the port registers is met inside the block, because the minimum input
and output delays are 0 ns. The 266 west inputs feed registers with almost no
logic, so they take hold buffers at ff. The plan allows about 2.5% of the
standard-cell area for them, within the specification's 8% for hold repair.

Clock trees
-----------

``clk_acq`` enters at the middle of the west edge and must reach its registers
and the eight ``clk0`` pins within the specification's 3.5 ns at every corner,
because the trigger block balances to it across the pass-through bus. Every
``clk_acq`` sink stays in the band or at a write port. The placer puts about
1,400 registers of the segment table and the count publisher up to 255 um
east of the output registers' fence, which the first plan did not allow. The
rule was a means to the insertion-delay budget, and it is not kept. The
registers east of the fence hang from taps of their own, and the latest
``clk_acq`` sink of the routed design is a bank queue register, not one of
them. With that placement ``clk_acq`` insertion at ss is 3.35 ns with derates
on the flow's extraction and skew is at most 0.43 ns in every domain (run
13). The tree is a buffered trunk along the band on a wide non-default rule,
with the tree below it, and the output registers are ungated.

.. list-table:: Insertion-delay budget at ss, to the farthest sink about 2.3 mm east
   :header-rows: 1

   * - Element
     - Delay (ns)
   * - Root clock mux
     - 0.56
   * - Trunk, 2.3 mm on the wide rule
     - 0.95 to 1.30
   * - Branch
     - 0.52
   * - Clock buffer
     - 0.36
   * - Clock gate
     - 0.41
   * - Leaf
     - 0.39
   * - Total
     - 3.19 to 3.54

The margin is thin, so a tree is built on the first floorplan and measured at
every corner before the outline is frozen. ``clk_rd`` and ``clk_ring`` enter
on the north edge and drive the north and south strips. Skew is held within
the specification's 0.6 ns in each domain. In scan shift one ``scan_clk`` pin
reaches the three trees, whose insertion delays differ, so every chain that
changes domain has a lockup latch (``dlxtn``).

The tree builder balances each net it is given on its own, and a first tree
that left the gated queue and table entries to it ended three levels deeper
than the free registers. Its latest ``clk_acq`` sink at ss, on placement
estimates, was 4.26 ns at depth 8 (run 1, commit 69b1bba) and 4.18 ns at
depth 6 (run 3, commit 010b93f), and on the spread placement of the first
routed pass 4.39 ns with 1.84 ns of skew (run 4, commit f6f929e). The
trees are therefore built down to leaf drivers. Every register, latch and
bank clock pin hangs from a driver of its own cluster, either a copy of its
clock gate placed among the cluster or a buffer where it is free, so gated
and free registers pass the same number of stages. The ``clk_acq`` trunk is
an inverter after the root mux that drives two halves along the middle of
the band, each from its own inverter, on a rule of twice the width and three
times the spacing of met3 and met4. Taps on the halves each take an equal
share of the leaf drivers, at most 120 um wide, and the builder builds the
tree below each tap. Pad buffers after each tree's first stage then bring
the trees of a domain to the same mean arrival, judged on a global route of
the clock nets, and pads on the ``scan_clk`` feed bring the three trees to
within 0.05 ns of the latest in shift.
Every cell that drives a clock net is kept from later resizing, so the repair
stages cannot undo the match. The copies take the clock gates from 119 to
about 1,100 and the clock cells to about 41,000 um\ :sup:`2`. A coarser
gating in the RTL would cut both and has not been measured.

The west half's inverter takes its clock from a ``clkinv_4`` of its own
beside the root, which keeps its 38 fF input off the feed, and the east
half's inverter sits after 1.5 mm of feed. The tap trees are matched at the
clock-tree stage on placement estimates and a global route, and a tree gets
a pad only when it is more than half a pad (0.1 ns) short of the latest. On
extracted wires the west half's trees still come about 0.2 ns early and some
padded trees overshoot. An ECO stage on the routed database therefore
matches the trees again on the extracted wires at ss. Match pads come out of
the trees that are more than 0.1 ns later than the median, pads go into the
trees that are more than 0.1 ns short of the latest, and no tree is padded
past the latest. The ``scan_clk`` feeds of the three trees are then matched
again in the same way, because the new pads move the ``clk_acq`` trees in
shift too.

A ``dlxtn`` lockup latch opens on the fall of its clock, and the fall
reaches the leaves about 0.2 ns after the rise at ss, because the root mux
falls slower than it rises. A lockup latch whose opening would come after
every rising arrival of its domain is hung from the input of its leaf
driver, a stage earlier. The sign-off reads a latch's clock at its opening
edge, and so do the project's clock checks.

The flow takes via resistance from the kit's nominal technology LEF (3.41
ohm a cut for ``via3``, 0.38 for ``via4``), because the trunk jogs between
met3 and met4 and the platform's settings give ``via3`` a tenth of that.
Skew and insertion delay are judged on the flow's extraction and again on
the sign-off's.

Scan
----

Full scan in eight chains whose lengths are within 5% of each other. The
flops are swapped for scan flops after the floorplan and stitched by location
after a first global placement, ordered by domain, and no chain ends on the
first stage of a synchronizer. The macros are not scanned. While ``scan_en`` is high
every clock gate is open and every reset synchronizer passes its pin.

``scan_en`` and the three reset pins get buffer trees built by location, in
a stage of their own after the clock trees, when the clock gates' copies
stand among their registers. The stage first takes out the buffers that the
placer's and the clock trees' repairs had put on each of these nets. Leaves
are ``buf_4`` cells with at most 20 loads within 300 um, and each level above
groups the one below up to a single root, which a ``buf_16`` beside the pin
drives. The two lower levels are held from later repairs. The upper levels
cross the core, so the repair may buffer their long wires. The cells already
placed are locked while the new buffers are legalized, so the clock trees
keep their places. The reset pins reach their registers through the
synchronizers' bypass in shift, so their paths are repaired for setup in
shift too, before routing.

Power
-----

The block's supply pins are the met5 strap ends on the west and east edges,
because the chip's grid can join a sky130 block only at its boundary. The grid
uses met4 stripes and met5 straps, with met5 straps over the macros down to
their met4 ``vccd1`` and ``vssd1`` pins. Static drop is held within the
specification's 3% on each rail, the share that the top level gives this
partition, and it is analysed with the edge feed. Each macro counts 3 mW at 75
MHz.

Release 1.1: clip flags
-----------------------

Release 1.1 adds the clip flags of the status word (Haifal-PKD interface,
Clip flags) to the routed database of release 1.0 as a functional ECO, so
that the closure of 1.0 is kept. The change sits in the correction and in the
status path, and leaves the corrected samples and every other field alone.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Register
     - Edge
     - Function
   * - ``u_correct.word_high``, ``word_low``
     - *t + 3*
     - Some lane of the word had a sum above 255 (below 0), taken with
       ``out_data`` from the same sums
   * - ``u_correct.clipped_high``, ``clipped_low``
     - *t + 4*
     - Sticky, set when ``out_valid`` and side bit 0 (an acquisition word)
       are high with the word flag. Cleared by ``env_clear`` and by the
       ``clk_acq`` reset
   * - ``u_publish.status_flags[12:11]``
     - *t + 5*
     - Published with the other flags, cleared with them
   * - ``u_receive.u_flag_sync`` bits 12:11
     - ``clk_rd``
     - Two-stage synchronizer, held at zero with the other copies
   * - ``u_readout.register_capture[19:18]``
     - ``clk_rd``
     - Status bits 18 and 19 of the read word

Edge *t* is the ``clk_acq`` edge that samples the word. The side bit is the
envelope-path flag that the segment table gives with the word at the input
stage, so the flags follow the same state decisions as the levels. A restart
clears the flags with ``env_clear``, which comes at least eight ``clk_acq``
cycles after the path stopped taking words (the four-cycle flush and the
handshake with ``clk_rd``), while the last word taken before the restart sets
its flag four cycles after it was taken.

The flag registers cross to ``clk_rd`` under the bound of every crossing, one
``clk_acq`` period from the launching register's clock pin, so clock latency
is not counted in it. The interface therefore states the first read that
shows a flag with 15 ns, the bound and the difference of the ``clk_acq`` and
``clk_rd`` insertion delays at the flag registers, which is under 1 ns at
every corner (run 13).

The ECO keeps every cell of 1.0 in its place. The patched RTL is synthesized
with the script of 1.0, the fan-in cones of the new and changed registers are
copied from that netlist into the routed database, the cells that no longer
drive anything are removed, and the new cells are legalized with every 1.0
cell locked. The new flops become scan flops on the nearest chain segment of
their own domain and take their clock from a leaf net of their own tree. Hold
is then repaired in both modes at ss, tt and ff, the changed nets are routed
again and the gaps filled.

The RTL, the model and the testbench change as one patch, ``eco/pkd-1.1.patch``,
which make applies to a copy of the sources in ``build/eco/src``, so release
1.0 still builds from the same files to the same final DEF. The patched RTL
synthesizes to 35,057 cells with 10,015 registers, against 35,052 and 10,005
for 1.0, and synthesis restructures logic that the change does not touch. The
patch is therefore taken by function, not by name: ``flow/eco_cones.py``
simulates the netlist written from the routed 1.0 database and the patched
netlist on the same random words, finds the registers whose next state
changed or that are new, and copies into the database only the gates of their
cones that have no equal net there. That gives 10 flops and 46 gates. With
slew buffers on the new nets and hold cells, the estimate is about 150 cells
added, against a target of at most 600.

Release 1.1 has its own sign-off configuration, ``signoff/pkd_eco.toml``,
with the locked limits of 1.0 and a ``[frozen]`` table whose start is the
final DEF of 1.0. Ports, pins, pin order, the outline, the placement of every
1.0 cell and the clock trees are kept, the ten new flops aside. Its own goals
are no 1.0 cell moved and at most 600 cells added. The equivalence check
compares the patched database with the patched RTL's synthesis, and the RTL
check with the patched RTL. The project's own checks add the ``clk_acq``
insertion at ss and the skew of each domain, which may move by at most 20 ps
against 1.0 on both extractions, because the trees are not rebuilt.

Release 1.2: the 90 MHz grade
-----------------------------

Release 1.2 is a speed grade of the block, ``pkd_90``, that runs ``clk_acq``
at 90 MHz (11.111 ns), so each channel takes 16 samples a cycle at
1.44 GS/s. Its function is that of release 1.1, cycle for cycle. ``clk_rd``,
``clk_ring`` and ``scan_clk`` keep their rates, and the modes, the clock,
reset and port names, the eight scan chains and the eight macros do not
change. The grade takes the place of 1.0 on the chip with the same outline,
pins and supply pins. Because synthesis runs again at the new period, the
grade is a new layout and not an ECO. Its placement, clock trees and routing
come from the scripts of 1.0.

Sources
~~~~~~~

The grade builds from the patched copy of release 1.1 in ``build/eco/src``
and has no RTL of its own. The path that could have called for a change was
the word flag of 1.1, the worst setup path of run 16 (Design review, case
G4). Traced at detailed placement with ideal clocks, ``u_correct.rounded``
to ``u_correct.word_high`` has +2.09 ns of slack at 11.111 ns through six
``fa_1`` carry stages, so the RTL was kept. Synthesis at the new period gives
36,892 cells with 10,015 registers, against 35,057 cells for 1.1 at
13.333 ns.

``flow/grade_design.py`` writes ``build/pkd_90/design.json``, the design file
of 1.1 with the period and target of ``clk_acq`` set to 11.111 ns. The
sign-off takes the clock of its bench and of the power workload from this
file, so both run at the clock of the grade (case G2).

Constraints
~~~~~~~~~~~

``constraints/pkd_90_func.sdc`` and ``pkd_90_shift.sdc`` are those of 1.0
with the ``clk_acq`` period held in one variable, ``acq_period``. It sets
the clock, the bound on every crossing, the bound on the reset pins in both
modes and the functional bound on the scan ports, so no other figure in the
two files follows the period.

The neighbouring blocks keep the budgets that they were given in ns (case
G1), so the whole 2.222 ns that the period loses comes out of the share
inside the block. That share is 11.111 ns less the budget and the 0.4 ns of
setup uncertainty, counted from the mean clock arrival as in `Port budgets`_.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside at 11.111 ns
   * - Sample bus, west in
     - 5.3 ns
     - 5.41 ns to the west input registers
   * - Pass-through, west in
     - 6.7 ns
     - 4.01 ns to stage 1
   * - Corrected samples, east out
     - 6.0 ns
     - 4.71 ns from the output registers
   * - Pass-through, east out
     - 6.7 ns
     - 4.01 ns from stage 2

The readout, ring and scan budgets are timed on clocks whose rates do not
change, and they keep the shares of `Port budgets`_.

The order of the count copies at ``rst_acq_n`` (`Crossings`_) loses most of
its margin. The published counts clear at the ninth ``clk_acq`` edge after
the pin falls, now no sooner than 88.9 ns, and the ``clk_rd`` copies are
held at zero at most 80 ns after the fall. That leaves 8.9 ns, against
26.7 ns at 75 MHz.

Outline and trees
~~~~~~~~~~~~~~~~~

The floorplan, macro, pin, tap and grid scripts of 1.0 run unchanged, so the
outline, pins, pin order, macro placement and grid are those of `Floorplan`_
and `Power`_. The larger netlist fills the fixed core to 46.10% at the
floorplan, within the 45% to 47% that the utilization check allows.

The sign-off's frozen table in ``signoff/pkd_90.toml`` starts from the final
DEF of 1.0 and keeps its ports, pins, pin order and outline. The table skips
supply pins, so ``flow/compare_lef.py`` also compares the LEF abstract of the
grade with that of 1.0, supply pins included and antenna figures apart, and
fails on any difference (case G3).

The trees are built by the scripts of `Clock trees`_ on the new placement. On
the flow's extraction ``clk_acq`` insertion with derates is 3.285, 1.813 and
1.202 ns at ss, tt and ff, which leaves 0.215 ns of the specification's
3.5 ns at ss.

Flow
~~~~

``grade/pkd_90_settings.tcl`` is the flow settings file of the grade.
``flow/load.tcl`` sources it in every stage, and it counts in the stamp of
every stage, so a change to it runs the layout again. It holds two settings.
The setup repair of the shift-mode hold stage (``flow/hold_shift.tcl``) is
given ``-skip_size_down``, so it can still size up and buffer the reset
bypass paths but sizes no cell down. That repair times shift mode
alone, with ``scan_clk`` at 40 ns, and in release 1.0 it sized the adders of
the correction down and gave away about 1.5 ns of functional setup (run 15).

The second is a slew ceiling of 0.4 ns for the held buffers of the port
trees, 20% under the SDC's 0.5 ns, the margin that the ECO stages keep in
their own repair. The lower two levels of those trees are held from every
repair, so in the grade's first sign-off one ``scan_en`` leaf among the
aligner's registers reached 0.505 ns (run 17). The ECO stages
(``flow/eco.tcl``) now size such a buffer up, one size at a time, until its
net is under the ceiling. That took nine ``buf_4`` to ``buf_6``.

Synthesis at 11.111 ns drives the bypass mux of the ``rst_acq_n`` reset
synchronizer from the inverted pin, and the port-tree stage of 1.0 stopped
on it:

.. code-block:: none

   Error: port_trees.tcl, 152 _32820_ takes rst_acq_n inverted

``flow/port_trees.tcl`` now places an inverter beside such a load
(``rst_acq_n_invert_0``) and drives the inverter from the tree like any
other load. Its report counts these loads (``rst_acq_n: 4 loads, 1 of them
through an inverter``).

``flow/stage_slack.tcl`` reads the functional setup slack at ss after every
stage from detailed placement to the last ECO stage, with the word flag
apart. On the flow's extraction of the routed grade the worst functional
setup at ss is +1.262 ns and the word flag +1.821 ns.

Limits
~~~~~~

The grade is signed off against ``signoff/pkd_90.limits.toml``, the locked
limits of the specification at 90 MHz. They differ from those of 1.0 in
three figures. The port budgets, the other clocks, the corners, the
72,000-cell ceiling, the 3% drop, the bench goals and the die area of 1.0
stay as they are.

.. list-table::
   :header-rows: 1

   * - Limit
     - Release 1.0
     - Release 1.2
   * - ``clk_acq`` period
     - 13.333 ns
     - 11.111 ns
   * - Bound on crossings and asynchronous inputs
     - 13.333 ns
     - 11.111 ns
   * - Power of each macro
     - 3.0 mW
     - 3.6 mW

The macro figure is the 3 mW of `Power`_ scaled with the ``clk_acq`` rate,
and it is an estimate like that one.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``grade/pkd_90.mk`` builds the grade in ``build/pkd_90``. Each stage runs in
a make call of its own with the folder, sources, constraints and settings
file of the grade, and the hand-off goes into ``build/pkd_90/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Runs
   * - ``make grade-source``
     - The patched sources of 1.1 and the design file of the grade
   * - ``make grade-synth``, ``grade-place``, ``grade-route``,
       ``grade-views``
     - The stages of 1.0 through synthesis, placement, the last ECO stage
       and the hand-off views
   * - ``make grade-checks``
     - Utilization, clocks on both extractions, scan shift through every
       chain, the floorplan and scan rules, the LEF comparison and its bad
       case (``grade-lef``, ``grade-lef-bad-case``), and the slack after
       every stage (``grade-stage-slack``)
   * - ``make grade-sim``
     - The four-state check and the white-box count run on the patched
       sources at 11.111 ns
   * - ``make grade-signoff``
     - The hand-off views, the sign-off with ``signoff/pkd_90.toml``,
       ``grade-checks`` and ``grade-sim``
   * - ``make grade-ci``
     - The sign-off's lock, design and bench checks at the clock of the
       grade, the flow through scan stitching, and the sign-off's early
       check on that placement

``make signoff`` builds and signs off 1.0, then 1.1, then the grade.
Releases 1.0 and 1.1 still build byte for byte as released. Their builds take
no settings file, so the shift-mode repair runs as before and the ECO stages
size no held buffer, and the port-tree change acts only on a load that takes
a reset pin inverted, which their netlists do not have.

``make ci`` ends with ``make grade-ci``. It checks the bench of the grade and
holds its constraints to its limits on its own placement, which differs from
that of 1.0. The mutants and coverage are left out because the grade has no
RTL of its own, and the full function checks of the sign-off on ``pkd_90``
run in ``make signoff`` (case G5).

Release 1.3: the power revision
-------------------------------

Release 1.3 is a revision of the 75 MHz block, ``pkd_lp``, for the next
tape-out. Release 1.4 (below) adds gates on the macro clock pins and
supersedes it. Its function is that of release 1.1, cycle for cycle, and its
clocks, modes, ports, scan chains, macros and limits are those of ``pkd``,
with one goal more: the sign-off's power figure at the workload of the
testbench at most 104.0 mW. Release 1.1 reads 109.7 mW there. The revision
takes the place of 1.0 on the chip with the same outline, pins and supply
pins, and its base carries spare cells for a later metal-only change.

Power split
~~~~~~~~~~~

``flow/power_split.tcl`` reads a routed database with its parasitics at tt,
sets the activity of every pin from the sign-off's own simulation of the
workload, and sums the power of each cell by group and by unit. The clock
network is every buffer, inverter, mux and clock gate that a clock passes
on its way from its pin to the registers. The register clock pins are the
internal power that the registers spend with their data and outputs held
still, and the rest of the registers' power stays in the registers' group.
A cell that synthesis or the layout named by number counts with the unit of
the first named register or port that it drives. On the database of 1.1 the
groups add up to 85.93 mW, and with the limits' 3 mW for each macro to
109.93 mW, 0.2% over the sign-off's 109.72 mW, which comes from the
sign-off's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Release 1.1 (mW)
     - Lever
   * - Clock network
     - 19.68
     - Tree slew aim and cluster size; held by the 3.35 ns insertion margin
   * - Register clock pins
     - 13.65
     - Clock gates on registers that the workload clocks while they hold
   * - Registers
     - 3.10
     - None
   * - Combinational logic
     - 4.27
     - None
   * - Buffers and inverters
     - 17.02
     - Spacing of the long transport nets, power-priced placement
   * - Hold and delay cells
     - 0.45
     - None (case L2)
   * - Macros, Liberty
     - 27.76
     - None
   * - Macros, limits
     - 24.00
     - None

The buffers and inverters are mostly the repeaters of long nets, and most of
their power is the switching of the nets that they drive. The pass-through
and the corrected samples, which cross the band from the west registers to
the east ones, take 11.3 mW between them. The registers of the data path
switch in most cycles and need their clock. The levers therefore start with
the 2,165 flops that ``clk_acq`` clocks at full rate while they hold their
value in at least 97% of the workload's cycles, 6.4 mW with their clock pins,
of which the 320 flops of the ``clk_rd`` synchronizers of the level counts
are left alone.

Sources
~~~~~~~

``lp/pkd-1.3.patch`` is applied after 1.1's patch to a copy of the sources
in ``build/pkd_lp/src``. It changes RTL alone, and each file's part opens
with the line of the power split that called for it. Every new gate is a
``pkd_clock_gate`` with its test enable on ``scan_en``, at the leaves beside
the RTL's own gates and never behind one.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Registers
     - Flops
     - Enable of the gate
   * - ``u_router`` commit counts
     - 190
     - A retire or a clear of the count's level
   * - ``u_pyramid`` table start words ``entry0`` to ``entry5``
     - 197
     - The start flag of the level
   * - ``u_pyramid`` levels: ``held``
     - 96
     - A half word opens (level 0) or a pair completes one
   * - ``u_pyramid`` levels 1 to 5: ``extreme``, ``word_data``, ``word_row``
     - 285
     - The next value differs from the held one
   * - ``u_correct`` trims ``offset_first`` and ``offset_second``
     - 256
     - The next value differs from the held one
   * - ``u_publish`` published counts and flags
     - 241
     - The next value differs from the held one

A gate whose enable compares the next value with the held one changes no
register in any cycle, because the register would load the value that it
holds. The others keep the load conditions of 1.1 inside the gated process.
``make lp-equivalence`` proves the netlist of the revision's sources equal to
1.1's patched RTL with the equivalence checker, from the resets in
functional mode, and ``make lp-equivalence-bad-case`` gives it a copy whose
first trim gate is held shut, which it must find not equal (case L4). No
hunk needed a sequential proof. The locked testbench passes on the patched
sources, and the sign-off's mutants and coverage run on them.

Clock trees of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are those of `Clock trees`_ with four changes, each in the
revision's own scripts, and the trunk's wide rule is kept (case L1).

- The tree builder aims at a slew of 0.2 ns at the leaf drivers, with twelve
  of them to a cluster (``lp/cts_trees.tcl``). The leaf drivers, not the
  registers, see that slew.
- The revision's gates add leaf drivers, and with the taps of 1.0 (at most 35
  leaf drivers) the ``clk_acq`` trunk carried 59 taps. The sign-off read a
  0.527 ns edge at the far taps at ss against the 0.5 ns limit (run 19). Taps
  now take at most 38 leaf drivers, and the east half's load counts 5%
  heavier where the halves are split (``lp/cts_trunk.tcl``). Limits of 42 and
  a trunk three times the track width were tried and raised the insertion
  at the tree stage by 0.13 and 0.18 ns.
- The tree-match ECO frees the cells that it has just held before it takes a
  pad back (``lp/eco_skew.tcl``). On the revision's trees it reached that
  branch, which no earlier build had, and stopped on a held cell.
- In shift, a pad after the ``scan_clk`` feed of a tree may pass the latest
  tree by up to 0.1 ns, half a pad, where 1.0 allowed 0.02 ns. The
  ``clk_rd`` tree came out 0.165 ns early, no pad fitted, and the sign-off's
  skew goal, which spans all three trees in shift, read 0.601 ns against
  0.6 ns (run 19).

Trials that made the trees cheaper all raised ``clk_acq`` insertion at ss at
the tree stage: clusters of 16 at a slew aim of 0.25 ns by 0.06 ns, a tree
without ``clkbuf_16`` by 0.24 ns, and gate copies of 0.045 or 0.05 pF in
place of 0.035 by 0.09 ns. Release 1.0 closed at 3.35 ns on the flow's
extraction, 0.28 ns over its tree-stage figure, so none of them was kept.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The placer prices power at 1% of area for 1% of power, on inputs that toggle
at random (``lp/place_global.tcl``). The nets of the pass-through and of the
corrected samples, repeaters included, keep twice the spacing on met3 and
met4 (``lp/route_global.tcl``, 2,186 nets). A placement that also gave setup
slack away for power saved nothing once routed (run 19).

Spare cells
~~~~~~~~~~~

``lp/place_detail.tcl`` places 96 spare clusters after the scan chains are
stitched. A cluster holds two ``inv_2``, a ``buf_2``, a ``nand2_2``, a
``nor2_2``, a ``mux2_2`` and a ``dfrtp_1`` behind one ``conb_1``, whose LO
output ties every data input and whose HI output ties the flop's
``RESET_B``. Outputs are open. The gates and the tie cell are held from
every repair. The flop is no scan flop and is left free for the tree
builder, which gives it a leaf of its domain: 80 clusters in a grid over the
band between the fences of the port registers on ``clk_acq``, and 16 in the
south strip on ``clk_rd``, four under each south bank near the read capture.
The north strip holds none. Clusters in the channels between banks gave their
flops leaves and taps of their own. The clusters take about 0.9% of the cell
area.

The script meant two clusters over each bank in its own strip, but it picks
the north strip only where a bank's lower edge lies above the band's upper
edge, and that edge is the north banks' own lower edge (1,412.76 um). The
test is false for all eight banks, so every ``clk_rd`` cluster goes 40 um
above the core's south edge (10.88 um), and the north banks' clusters land at
the same x as the south banks' ones. The next base revision should test a
bank's lower edge against the band's lower edge (511.40 um, the south banks'
upper edge), which puts the north clusters near 1,874 um, inside the north
strip of 1,846.88 to 1,914.88 um. The spare list then has to show eight
clusters in each strip. The change moves cells, so a metal-only revision
can't make it.

``flow/spare_list.py`` checks every cluster of the final DEF (its cells, the
ties, open outputs, a clock leaf for the flop, and a place in the band or a
strip) and writes the list in the integration notes with the count by region
and clock. It takes the regions from the DEF's rows, where the two runs of
rows cut by the banks divide the core into the south strip, the band and the
north strip. Its bad cases are a copy without one spare flop, one whose spare
nand drives a net of the design, and one with a spare flop moved into the
channel between two south banks.

Floorplan and hand-off
~~~~~~~~~~~~~~~~~~~~~~

The floorplan, macro, pin, tap and grid scripts of 1.0 run unchanged, so the
outline, pins, pin order and supply pins are those of 1.0, and
``flow/compare_lef.py`` holds the revision's LEF abstract to 1.0's. The
sign-off's frozen table keeps ports, pins, pin order and outline from 1.0's
final DEF. The revision's constraints (``constraints/pkd_lp_*.sdc``) are
those of 1.0. They carry no exception for the shift-only hold cells (case
L2), which are area, not power.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``lp/pkd_lp.mk`` builds the revision in ``build/pkd_lp``. Each stage runs in
a make call of its own with ``FLOW_OWN=lp``, so a script in ``lp/`` takes
the place of the one of its name in ``flow/``, and no file that the stages
of 1.0, 1.1 or 1.2 read changes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Runs
   * - ``make lp-source``
     - The copy of the sources with 1.1's patch and the revision's two, and
       its design file
   * - ``make lp-place``, ``lp-route``, ``lp-views``
     - Synthesis through placement, the last ECO stage, and the hand-off
   * - ``make lp-equivalence``, ``lp-equivalence-bad-case``
     - The proof of the revision's netlist against 1.1's RTL, and the
       broken copy that must fail
   * - ``make lp-checks``
     - Utilization, clocks on both extractions, scan shift, the floorplan
       and scan rules, the LEF against 1.0's and its bad case, the spares
       and their bad cases, the slack after every stage, the power split of
       1.1 and of the revision, and the equivalence with its bad case
   * - ``make lp-sim``
     - The four-state check and the white-box count on the revision's sources
   * - ``make lp-signoff``
     - The hand-off views, the sign-off with ``signoff/pkd_lp.toml``, its
       verdict, ``lp-checks``, ``lp-sim`` and the layout pictures
   * - ``make lp-ci``
     - The sign-off's lock, design, bench, mutants and coverage on the
       revision's sources, its flow through scan stitching, and the early
       check on that placement

The revision's verdict must be ``SIGNOFF PASS``. ``flow/open_items.py``
lists every item that did not pass and fails on a missing report, and its
bad case is an ``OPEN`` report with the power goal alone open.

The copies of the sources under ``build/eco/src`` and ``build/pkd_lp/src``
depend only on their patches and the files that they copy. The make files
that their simulations run from are linked into them, so an edit to a flow
script followed by a make call leaves a copy alone while a sign-off reads it.

``make ci`` runs the revision's bench, mutants and coverage in place of
1.1's, the revision's flow through scan stitching, its early check, and its
four-state check and white-box count (case L5). The benches of 1.1 and of the
grade, with 1.1's mutants and coverage, run in ``make signoff``.

Release 1.4: macro clock gates
------------------------------

Release 1.4 is release 1.3 with a clock gate in front of each macro clock
pin, and it supersedes 1.3. Release 1.3 met every limit of ``pkd_lp`` but the
power goal, at 107.54 mW against 104.0 (run 20). Its split by port below
shows why the standard cells could not close it: of the macros' 27.76 mW of
Liberty power, 27.62 mW is clock-pin power. The SRAM's typical Liberty
charges 13.81 pJ on each rising and each falling edge of ``clk0`` and
``clk1`` under every ``when`` condition, with the chip select high or low,
so a macro spends 2.07 mW on port 0 at 75 MHz and 1.38 mW on port 1 at
50 MHz whether its bank is used or not. The limits' 3 mW a macro is a fixed
figure that the design does not move.

Gates
~~~~~

``lp/pkd-1.4.patch`` is applied after ``lp/pkd-1.3.patch`` and changes
``pkd_sram`` and its instance in ``pkd_top`` alone. Each macro clock pin gets
a ``pkd_clock_gate`` of its own, which is the only gate on that pin, with
its test enable tied low. The macros are not scanned, so in shift their
gates pass an edge wherever the shifted enables are high.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Pin
     - Gate opened by
     - Rising edges that reach the macro
   * - ``clk1``
     - ``read_enable``, whose inverse is ``csb1``
     - Every ``clk_rd`` edge with ``csb1`` low
   * - ``clk0``
     - ``write_enable`` or ``write_closing``
     - Every ``clk_acq`` edge with ``csb0`` low, one more after each run of
       writes, and every edge while ``rst_acq_n`` is asserted

``write_closing`` is ``write_enable`` one ``clk_acq`` cycle later, and the
``clk_acq`` reset sets it. The extra edge is a deselected one. Without it the
macro keeps the last write selected while its clock rests low, because the
select, write enable and row are registered only at a rising ``clk0``, and a
later port-1 read of that row returns unknown data in the testbench's SRAM
model (case M2). Both enables come from registers: ``write_enable`` is the
non-empty flag of the bank queue and ``read_enable`` the decode of the
registered read request. A latch-based gate passes only whole pulses.

Power by port and phase
~~~~~~~~~~~~~~~~~~~~~~~

``flow/power_split.tcl`` now gives the macros' Liberty power by port, their
leakage and the limits' figure as lines of their own. On the routed database
of 1.3 with its own sign-off activity (``make lp-power-split-macros``), port 0
takes 16.57 mW, port 1 11.05 mW and leakage 0.14 mW.

The workload runs level 0 at two samples a pair, so while samples stream
about 5.3 words a ``clk_acq`` cycle reach the eight banks and each bank is
written in two cycles of three. The closing edge fills the third, so port 0
gains almost nothing in that phase. It gains in the phases that write
nothing, the ring frames and the read-back. Port 1 is read at most one bank a
``clk_rd`` cycle and gains in every phase (case M1). ``make lp-bank-duty``
runs the workload on the revision's sources with a monitor bound into
``pkd_sram`` from outside the testbench (``lp/bank_duty.sv``), counts the
cycles with each gate open by phase, checks them against the edges seen at
the macro pins, and prices each shut cycle at two edges of 13.81 pJ over the
whole run, as the sign-off averages its power.

.. list-table:: Gain by workload phase, all eight banks (mW, estimates)
   :header-rows: 1

   * - Phase
     - Share of the run
     - Port 0
     - Port 1
     - Total
   * - Streaming
     - 58.0%
     - 0.01
     - 6.21
     - 6.22
   * - Ring frames
     - 10.2%
     - 1.69
     - 1.12
     - 2.81
   * - Read-back
     - 30.5%
     - 5.05
     - 2.97
     - 8.02
   * - Idle
     - 1.3%
     - 0.19
     - 0.14
     - 0.33
   * - Whole run
     - 100%
     - 6.94
     - 10.44
     - 17.38

A cycle counts in the first of streaming (``smp_valid``), ring frames
(``ring_strobe_in`` or ``ring_strobe_out``) and read-back (``rd_req_valid``)
that holds, because the testbench reads in the background while it streams.
The idle phase includes the time before the first reset.

Macro leaves and trunk
~~~~~~~~~~~~~~~~~~~~~~

The leaf step that 1.0 to 1.2 share finds a macro clock pin only as a direct
load of a tree root, and gives it a ``clkbuf_4`` leaf driver 20 um outside
the macro. The trunk step builds the ``clk_acq`` tap of each bank column and
the north and south ``clk_rd`` port taps from those macro leaves. Behind a
gate the macro pins would have joined register taps (case M3), so the
revision has its own copy of the leaf step (``lp/cts_leaves.tcl``), in which
a gate whose only load is a macro clock pin becomes that macro's leaf driver
in the buffer's place. The column and port taps stay as in 1.3.

The new placement of the revision's netlist gave the gated registers 65 more
gate copies than 1.3's. The trunk took one tap more, and the halves met 10 um
further east. On the first layout the feed to the east half's inverter, on
the trunk's wide rule, changed track at every met4 stripe of the grid, about
220 vias and 890 ohm in all, and the sign-off read a 0.5045 ns edge at that
inverter at ss against the 0.5 ns limit. ``clk_acq`` insertion at ss was
3.128 ns at the tree stage and 3.393 ns routed on the flow's extraction, over
the 3.35 ns margin, and the halves' far taps saw 0.52 ns on the flow's
extraction. The trunk's nets now keep the default rule
(``lp/cts_trunk.tcl``), which changes the fix of case L1 for the revision:
the worst trunk edge at ss on the flow's extraction fell to 0.414 ns, the
feed's to 0.367 ns, and routed insertion to 3.19 ns. Wider or closer-spaced
wide rules and a split held further west were tried first and did not help
(run 21). The ``scan_clk`` feeds keep the wide rule.

One leaf buffer of the first layout drove ten sinks over 120 um and gave
0.148 ns at tt when routed, against the 140 ps that the trees keep. After the
trees are built, a leaf buffer whose sinks see more than 0.125 ns at tt on
placement estimates is sized up (``lp/cts.tcl``). On the final layout that
was one buffer. The worst register clock edge at tt is then 0.138 ns on the
flow's extraction and 0.144 ns on the sign-off's, at a gate copy already at
its largest size, so the 140 ps that the trees keep is missed by 4 ps, within
the 150 ps limit (run 21). The read gates come out of the tree stage as
``sdlclkp_1``, which was not traced, and the macros' ``clk1`` pins see up to
0.163 ns at tt. The sign-off's clock slew figure leaves the macro pins out, and
their edge is within the 0.5 ns limit of the constraints.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

A gate's enable must reach its latch before the gate's own clock edge, which
comes earlier than the macro pin by the gate's delay. ``make lp-gate-slack``
reads the clock-gating check at each gate's ``GATE`` pin at ss on the flow's
extraction of the final stage, in both modes.

.. list-table:: Slack at the macro clock gates' enables, ss, final stage (run 21)
   :header-rows: 1

   * - Mode
     - Worst setup
     - Worst hold
     - Worst setup gate and its enable's source
   * - ``func``
     - +7.542 ns
     - +1.123 ns
     - Bank 5's write gate, from its queue's occupancy count
   * - ``shift``
     - +33.385 ns
     - +1.123 ns
     - Bank 4's read gate, from the registered read address

The read gates have +13.18 ns or more in ``func``, a ``clk_rd`` period less the
decode of the registered request. The sign-off's slack check times the same
enables in every mode and corner.

Proof
~~~~~

The equivalence checker sees each macro as a box compared at its pins. In
1.1 the macro clock pins are tree clocks and in 1.4 gate outputs, so a plain
comparison reports a difference at each, and a check that read the gates as
enables would prove nothing at the macro pins (case M4). The proof is
therefore in four parts.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Part
     - How
     - Refused copies
   * - Every port, register and box pin but the macro clocks equal to 1.1's
       patched RTL
     - ``make lp-equivalence``: the equivalence checker on a copy of the
       revision's netlist in which ``flow/bypass_macro_gates.py`` connects
       each macro clock pin to the clock input of its gate. The script fails
       unless it finds exactly one gate on each of the 16 pins, driving
       that pin alone.
     - A trim gate held shut; a netlist with a gate removed, and one with a
       gate on two pins
   * - Each box clock pulses where 1.1's does with the chip select low, plus
       port 0's closing edge and the edges of a reset, and nowhere else, as
       whole pulses of its tree clock
     - ``make lp-gate-proof``: ``lp/proof/sram_gates.sv`` on the revision's
       ``pkd_sram``, by k-induction in SymbiYosys with free clocks, a
       behavioural model of the latch gate and a stand-in macro that shows
       the pins it receives
     - A read gate held shut; a write gate without the closing edge
   * - The readout takes a bank's ``dout1`` only in the ``clk_rd`` cycle after
       that bank's read
     - ``lp/proof/readout_reads.sv`` on the revision's ``pkd_readout``, by
       k-induction, with ``scan_en`` low
     - A north capture opened one cycle early
   * - An edge with the chip select high neither writes nor reads
     - An assumption, from the SRAM's typical Liberty and the kit's
       behavioural model of the macro, stated at the top of
       ``lp/proof/sram_gates.sv``
     - None

The proofs assume that the enables and the reset release change only just
after a rising edge of their own clock, since registers on that clock drive
them, and let a reset assert in any step. They do not cover shift, the first
edge after power-up, or delays, which the timing checks cover. The equivalence
checker is not given the gate logic in front of the gates, whose outputs the
bypass leaves unloaded, so that logic is proven on the RTL by the SymbiYosys
proof, and tied to the netlist by the sign-off's equivalence check of the
netlist against the revision's own RTL.

Build and checks
~~~~~~~~~~~~~~~~

The targets of release 1.3 build the revision with both patches. These were
added for the gates, and ``make lp-checks`` runs them all.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Runs
   * - ``make lp-gate-proof``, ``lp-gate-proof-bad-case``
     - The two SymbiYosys proofs, and the three copies that they must refuse
   * - ``make lp-closing-bad-case``
     - The testbench's scan run on the revision (pass) and on a copy without
       the closing edge (must fail on an unknown read)
   * - ``make lp-gate-slack``
     - Setup and hold slack at each gate's enable at ss, both modes
   * - ``make lp-macro-latency``
     - The arrival at every macro clock pin and its driver, at ss, tt and ff
   * - ``make lp-bank-duty``
     - The workload with the bank duty monitor, the gain by phase, and a
       table with one edge too many that must be refused
   * - ``make lp-power-split-macros``
     - The split with the macros by port on a named build (1.3's kept
       database or the revision's)

``make ci`` also runs the gate proofs with their bad copies and the copy
without the closing edge.

Release 1.5: closed-state triggers counted
------------------------------------------

Release 1.5 changes one rule of the acquisition and is made on wafers of
release 1.4 held before the first contact above li1. A trigger on a valid
word in the closed state, after a stop and before the restart that follows,
is ignored as before and now steps the ignored-trigger count (status bits
31:24, saturating at 255), in both segment modes. Triggers while restarting
or in reset still count nothing, and every other field, the corrected
samples and the pass-through behave as in 1.4. The count already crosses to
``clk_rd`` in its Gray code, so no register and no crossing is added. The
interface specification (Triggers) states the rule and the cycle in which the
count steps.

The change stays in ``clk_acq`` because of where the spares are. Release 1.4
has 80 clusters in the band on ``clk_acq`` leaves and 16 in the south strip
on ``clk_rd`` leaves, and none in the north strip (see Release 1.3, Spare
cells). A change that needs new ``clk_rd`` logic at the readout in the north
strip would have no spare within a bank row of it, about 500 um at the
nearest channel, which a spare ``buf_2`` drives past the 0.5 ns slew limit at
ss (an estimate from the kit's Liberty and the flow's wire capacitance).

RTL and spare logic
~~~~~~~~~~~~~~~~~~~

``eco/pkd-1.5.patch`` is applied after ``lp/pkd-1.3.patch`` and
``lp/pkd-1.4.patch``. In ``pkd_segment_table`` it adds ``closed_trigger``,
the closed state with a trigger and no restart, as a second term of the
count's step condition. The RTL is written as the logic that the spares
implement, so the resynthesized RTL and the changed netlist have the same
registers (case E3). The count's registers have no clock gate of their own,
and the published copy's gate opens on any change of the value, so no gate
enable changes. The same patch carries the model and the testbench.

``eco/pkd-1.5.spares`` lists the gates on spare cells, four in all.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Net
     - Cell
     - Function
   * - ``eco_trigger_low``
     - ``nand2_2``
     - Not (``smp_valid_west`` and ``smp_trig_west``)
   * - ``eco_open_trigger``
     - ``nor2_2``
     - A trigger with state bit 0 low (armed or closed)
   * - ``eco_closed_trigger``
     - ``mux2_2``
     - That, with no restart (select on ``restarting``, 1 input tied low)
   * - ``eco_step``
     - ``mux2_2``
     - The old step term while state bit 1 is low, ``eco_closed_trigger``
       while it is high

The old term is set only in the running state, where state bit 1 is low, so
``eco_step`` is the old term or ``closed_trigger``. ``flow/spare_cones.py``
finds the old term's net in 1.4's routed netlist by simulation: it is the one
net in the fan-in of the count's registers whose loads, given ``eco_step``,
give every register of the base the next state of the resynthesized 1.5
netlist on 65,536 random states. Each input is taken from the copy of its
signal (a register or a buffer, found by value) and each gate from the spare
cells that give the least wire length over drive strength, among the band
clusters on ``clk_acq`` leaves. The proof is the sign-off's ``equiv``
against the resynthesized 1.5 RTL and its ``rtl`` check (case E2).

Testbench
~~~~~~~~~

The patched testbench counts closed-state triggers in its own model, and the
reference model takes the words after a stop as closed-state words. The
sign-off allows twelve runs, so the new checks join existing runs. The
trigger run goes on with the closed state in each segment mode: 40 triggers
alone and 280 back to back, across saturation at 255, with ``smp_trig`` also
high on invalid words and a status read in every ``clk_rd`` cycle, each held
to the read rule of the interface; then the arm bit and ``rst_acq_n`` in the
closed state, with triggers inside the restart and during the reset, which
must count nothing, and a new acquisition that counts from zero. The trim run
goes on with single trim bits changed in mid-traffic (bit 1 of each lane's
offset, every bit of one lane's gain and offset, bit 1 of every lane's
offset at once) and with level words that differ from the one before only in
bit 15, for the survivors of the value-change gates of 1.3. The status watch
is the first step of the ``clk_rd`` process, so the background reads cannot
starve it, and the restart run passes in the four-state simulator too.

Metal-only change
~~~~~~~~~~~~~~~~~

``flow/spare_patch.tcl`` is the ECO stage on 1.4's final routed database,
``19_spare_patch``. It cuts each spare input that the change takes from its
tie net, connects it to its design net, names the spare outputs' new nets,
moves the old term's loads onto ``eco_step``, and removes the wires of every
net whose pins changed, the tie nets included. Those nets alone are routed
again (global route in incremental mode, then detailed route), on met1 to
met4 as the rest of the signal nets. No cell is added, moved, removed or
resized, and fill, taps and decaps stay. The spare cells keep their hold
against repairs, which the stage lifts only around the edit of their pins.

The new contacts land on the spare pins on li1, so the masks that change are
mcon, met1, via, met2, via2, met3, via3 and met4, as far as the rerouted nets
reach. li1, via4 and met5 stay. ``signoff/pkd_lp_eco.toml`` includes the
locked ``signoff/pkd_lp.limits.toml`` and holds the final DEF to 1.4's with
``base_layers``, ports, pins, pin order, outline and the clock trees, and
via4 and met5 shape by shape. The sign-off counts each li1 to met1 contact
under li1, so li1 cannot be held there without refusing every new contact on
a spare pin. ``flow/check_li1.py`` holds li1 instead: no li1 wire differs
from 1.4's, and each new contact's li1 lies on a li1 pin of a cell on its
net. Its bad cases are a contact moved off its pin and a li1 wire added.

The configuration's own goals are ``cells_added``, ``cells_moved``,
``cells_removed`` and ``cells_resized`` all zero. A hold fault on a new path
would be mended with spare buffers or inverter pairs, or a longer route, and
an antenna fault by a change of layer, since no cell or diode can be added.
The trees are not touched, so ``clk_acq`` insertion at every corner and each
domain's skew must stay within 20 ps of 1.4's on both extractions
(``make lp-eco-clocks``).

Build and checks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Runs
   * - ``make lp-eco-source``, ``lp-eco-synth``
     - The copy with the four patches, and its synthesis for ``equiv``
   * - ``make lp-eco-route``, ``lp-eco-gds``, ``lp-eco-views``
     - 1.4's layout as released, the spare commands, the ECO stage and its
       extraction, the GDS and the hand-off views
   * - ``make lp-eco-checks``
     - Utilization, clocks, scan shift, floorplan and scan rules, the LEF
       against 1.4's, the clock comparison, the li1 check and its bad cases,
       and the worst paths through the new gates at ss in both modes
   * - ``make lp-eco-spares``, ``lp-eco-spares-bad-case``
     - The spare check with the taken cells named, and the same DEF read as
       an untouched base, which must fail
   * - ``make lp-eco-sim``
     - The four-state check and the white-box count on 1.5's sources
   * - ``make lp-eco-signoff``
     - All of the above with the sign-off of ``pkd_lp_eco``

``make ci`` runs 1.5's testbench, mutants and coverage in place of 1.4's,
and its four-state check and white-box count. 1.4's run in ``make signoff``.

Release 1.6: mended envelope, readout and crossings
---------------------------------------------------

Release 1.6 mends six faults that every release from 1.0 on carries (1.0
without the clip flags). Each broke a rule of the interface specification or
of the requirements. The block is laid out anew by the revision's flow with
release 1.5's function and the RTL patch ``lp/pkd-1.6.patch``, applied after
1.1's, 1.3's, 1.4's and 1.5's. Ports, pins, pin order, outline and supply pins
stay those of release 1.0, and every limit of ``signoff/pkd_lp.limits.toml``
holds.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Rule
     - Fault
     - Change
   * - Segment table, Triggers
     - With a column phase above 0 the aligner kept the start flag with the
       held raw word until the next word completed an aligned word, and a
       close dropped it, so a segment was recorded late or lost.
     - The start leaves the aligner one cycle after its raw word, whatever
       follows, and is not dropped by a close. Table word 2 is written from a
       count of taken words in the cycle that the trigger is accepted, and
       words 0 and 1 with the segment count step 13 or 14 cycles later.
   * - Valid words, Levels
     - Level 0 sent each word of a group to its bank when it was formed, while
       its count covers whole groups only, so a group left open across a
       pause overwrote up to three words that the count still showed valid.
     - The level 0 writer holds an open group's words and offers the group in
       the cycle that forms its last word. A 64-bit spill register takes the
       words of the next group that come with the closing words of a start.
   * - Read port, Resets
     - After ``rst_rd_n`` the copies of counts and status stayed at zero
       longer than ``rd_req_ready`` stayed low, so the first request read
       zero.
     - The ``clk_rd`` side takes ``clk_acq`` as running when its own reset
       ends, and holds the copies through cycle 4 only, so the first request,
       accepted at edge 4, returns the published values.
   * - Acquisition states, Closed
     - Closed was published at the edge after the stop reached the input
       stage, with words and counts still in the pipeline.
     - Closed is shown once the stop's close has left the trees and the
       router is idle, at least two cycles after the last count change.
   * - Acquisition states
     - Armed, running and closed crossed as three plain bits, so a change of
       two of them could be read half done.
     - The state crosses as a three-bit code that changes one bit a cycle.
   * - Scan (integration notes, Shift)
     - Design assertions fired in scan shift and in the capture pulses
       after it.
     - Assertions are off from a scan shift to the next reset, by a
       simulation-only flag that synthesis drops.

Closed and the counts
~~~~~~~~~~~~~~~~~~~~~

A count is published one ``clk_acq`` cycle after it changes, and every
crossing path is bounded by one period. The segment table raises closed at
least two cycles after the last count change, and the state code takes it
one cycle later, so closed is launched at least two periods after the last
count. Under the one-period bound the count reaches the ``clk_rd``
synchronizer at least 13 ns before closed can, which covers the skew between
the two registers' clock pins (under 0.5 ns). A start that meets the stop's
close in the pyramid sends the close one cycle later, so the segment count of
the last segment also steps before the close leaves level 5. Closed rises 14 cycles after the stop reaches the input stage when no
word is left to write, and 16 + ``QUEUE_DEPTH`` cycles when the stop word and
closing words are written (22 cycles at depth 6, 32 at depth 16 in
simulation).

State code
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Status bits armed, running, closed
   * - 001
     - armed
   * - 011
     - running
   * - 111
     - closed
   * - 000, 010, 110
     - none (restarting)

Each cycle the code steps one bit towards the state of the segment table.
Every transition of the table's state is one step, so a status read lags the
state by one ``clk_acq`` cycle at most, as before, and with each crossing path
within one period at most one bit is in flight. Two changes are wider and
both come while the ``clk_rd`` copies are held at zero: the clear of a
restart sets 000 (from 110, 010 or 000), and ``rst_acq_n`` clears the
published registers at its ninth edge, as for the counts. The codes 100 and
101 never occur and read as none.

Level 0 groups and the queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Level 0 offers the four words of a group in the cycle that forms the last of
them, to the four banks of one half, so the earlier words of a group wait one
cycle at R0 = 4, up to three at R0 = 8, up to six at R0 = 16 in a steady
stream, or as long as the input pauses. The last word and every count step
keep their cycle. The model of the queues offers level 0's words the same
way, and the worst occupancy at a spacing of 2 words or more stays 6, so
``QUEUE_DEPTH`` 6 holds. The table of release 1.6:

.. include:: generated/queue_occupancy_1.6.rst

Testbench
~~~~~~~~~

The patch carries the testbench's new checks, each inside an existing run,
since the sign-off allows twelve. Each fails on release 1.5's RTL and passes
on 1.6's, and ``make lp16-faults-bad-case`` shows the failures on every
build.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Fault
     - Run
     - Check
   * - Segment recorded late or lost
     - ``+test=triggers``
     - A trigger before a pause at phases 14, 5 and 0, with the status read
       every ``clk_rd`` cycle: from 1 us after the trigger every read shows
       the new segment count. A trigger on the last word before a stop, and
       an acquisition of one word, at phases 12, 6 and 0: closed with the
       right count and entry.
   * - Open level 0 group
     - ``+test=restart``
     - After level 0 has wrapped at R0 = 4 and 8, one to three words between
       pauses, then the count, the four oldest words and the count again:
       every word that both counts show valid is the word of its index.
   * - First read after ``rst_rd_n``
     - ``+test=resets``
     - Eight addresses (entries, status, counts), each with ``rst_rd_n`` low
       for 200 to 298 ns and the request held: the first accepted read, at
       edge 4, returns the published value.
   * - Closed before the last counts
     - ``+test=restart``
     - Four stops at different ratios, phases and segment modes while a word
       arrives every cycle: the six counts read after the first status read
       that shows closed equal those read 2 us later.
   * - State read half changed
     - ``make state-crossing-sim``
     - ``pkd_count_publish`` and ``pkd_count_receive`` with each status bit
       on a wire of its own transport delay (0 to 13 ns, new at every
       change), 600 state changes: every read shows at most one state, and
       none only within 100 ns of a restart.
   * - Assertions in shift
     - ``+test=scan``
     - 1,251 ``scan_clk`` pulses with random inputs, capture pulses on the
       three clocks and then the resets: no assertion fires.

Layout
~~~~~~

The revision's stage scripts in ``lp/`` and its constraints lay 1.6 out,
with the settings file ``lp/pkd_lp16_settings.tcl``, which sources 1.4's and
switches on five rules that 1.4's layout did not need. The revision's flow
laid release 1.5's RTL out again and missed three sign-off items that 1.4 had
met by margin alone, and the rules answer them.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Setting
     - Miss on the new netlist
     - Rule
   * - ``leaf_wire_floor``
     - Clock slew at tt 164.9 ps (limit 150): a leaf gate copy drove two
       table registers 240 um apart
     - The leaf step sizes each cluster with at least its half-perimeter of
       wire, which its fit (0.55 of it for a few pins) undercounted
   * - ``lockups_on_free_leaves``
     - Sign-off skew figure 0.612 ns (goal 0.6): a lockup latch on a gated
       leaf opened 0.43 ns after its rising arrival
     - Lockup latches hang on free leaves, since a clock gate's falling
       edge comes 0.3 to 0.4 ns after its rising one at ss
   * - ``shift_spread_leaves``
     - Skew figure 0.712 ns: spare flops on their own ``clk_rd`` leaves
       0.4 ns before the mean in shift
     - After the feed match, a leaf whose registers all come over 0.25 ns
       before the mean of every register gets a pad within 0.2 ns of slew
       at ss, and a lockup latch that opens after every register moves a
       stage up
   * - ``shift_spread_macros``
     - Own clock check on the sign-off's extraction: ``clk_rd`` skew
       0.620 ns at ss, from a north bank's read clock pin to a south strip
       capture register
     - The leaves of the macro read gates join the rule above, so their
       clock pins come within 0.4 ns of the latest register
   * - ``stitch_guard_crossings``
     - Crossings: a synchronizer's first stage ended the ``clk_rd`` domain
       of a chain and fed a lockup latch, whose D is no scan pin
     - Each domain of the stitch order ends on the nearest flop that is not
       a first stage

The ports, pins, pin order, outline and supply pins are those of release 1.0,
held by the sign-off's frozen check and by the LEF comparison.

Build and checks
~~~~~~~~~~~~~~~~

``lp/pkd_lp16.mk`` runs the revision's targets on ``build/pkd_lp16`` with
1.6's patch list, settings, configuration and report folders.
``signoff/pkd_lp16.toml`` includes the locked ``signoff/pkd_lp.limits.toml``.
Its crossing list names the state code apart from the single-bit flags, each
with its own reason.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Runs
   * - ``make lp16-views``
     - Synthesis to the hand-off views in ``build/pkd_lp16/handoff``
   * - ``make lp16-signoff``
     - The sign-off, ``lp16-checks`` (the checks of 1.4 on 1.6's database,
       the power split by group on 1.6 alone), ``lp16-sim`` and the pictures
   * - ``make lp16-sim``
     - The four-state check, the white-box run and its bad cases, the scan
       run in the four-state simulator, ``state-crossing-sim`` and
       ``lp16-faults-bad-case``
   * - ``make lp16-faults-bad-case``
     - 1.6's testbench on 1.5's RTL, where each run with a new check must
       fail on that check's message, and the state crossing on 1.5's modules
   * - ``make lp16-ci``
     - 1.6's bench, mutants and coverage, the gate proofs, the closing-edge
       copy, the flow through scan stitching and its early check

``make signoff`` builds and signs off 1.0, the 90 MHz grade and 1.6. The
ECOs of releases 1.1 and 1.5 and the layout of 1.4 keep their targets and
are left out, and the README names the commits at which they were signed
off.

Verification
------------

The Python model in ``model/`` follows Haifal-PKD interface and writes the
cases in ``tests/cases/``, with the expected bank image, table, counts and
status of each. The self-checking testbench in ``tb/`` was written from
Haifal-PKD interface. It runs in Verilator, which the sign-off command uses,
and in the four-state simulator, and its sustained workload gives the
throughput figures and the activity for power. A unit bench of the bank router
forces an overflow, which no legal configuration reaches at the top.

The project's own scripts cover what the sign-off command does not measure:
scan shift through every chain, a four-state check that no control output is
unknown after reset, skew and insertion delay per corner, the hold-buffer
share of cell area per corner, utilization, and the floorplan and scan rules.

The 32-bit counts would need 2\ :sup:`32` words to wrap, so a white-box run
starts them close to the top. Its own top, ``pkd_deposit_tb``, holds the
testbench and forces each level's count in the router and its region position
in the level at a falling ``clk_acq`` edge while the path is armed, then
releases them. The design then goes on as if it had written that many words.
The counts are deposited as 0x55555555, 0xAAAAAAAA and all ones (level 0 in
whole groups), which sets every bit of the Gray counts both ways and holds all
ones with no word to retire, and then as the start counts of the model case
``count_wrap``, which are 6,000, 1,000, 300, 60, 20 and 6 words below
2\ :sup:`32` for levels 0 to 5. The counts are read through the read port
before and after each deposit, and no wrap flag may be set by it. The case
then sends 3,000 words at R0 = 2 in three segments, with the counts, the
status and the bank words read in the background, so every level is read
across 2\ :sup:`32`. A status read after a count that has passed 2\ :sup:`32`
must show that level's wrap flag, and no flag may show before the model's
count passes 2\ :sup:`32`. After the stop the counts, table, status and the
bank words that the valid-word rule covers are compared with the model's. The
run passes in Verilator (``make bench-deposit``, 0.3 to 0.4 s) and in the
simulator (``make deposit-sim``, 0.6 to 1.1 s, part of ``make ci``) at commit
04e2e33. The simulator target also runs it on three copies of the RTL
(``tests/cases/deposit_bad_*.patch``) with the changes of mutants 0, 90 and 92
below, and each must fail.

The white-box run is not one of the twelve runs of the sign-off's bench. The
sign-off's design check fails a bench that reaches inside the design, as a
trial at commit 59c1bca that forced one count from ``pkd_tb`` showed, and its
mutant and netlist runs simulate a flattened netlist whose count registers
have no names.

Mutation testing draws 30 mutants over all modules and 20 in control logic.
The testbench catches 28 and 17 of them (runs 12 and 13, and the mutant run
at 04e2e33). Of the five that survive, three change only a count bit that one
of the twelve runs would need 2\ :sup:`26` or 2\ :sup:`32` words to reach.
Mutant 0 holds bit 26 of the published Gray count of level 3 at 0. Mutants 90
and 92 change the retire condition of the wrap flag of level 2 (held at 1) and
of level 5 (inverted), so the flag sets while the count is all ones and no
word retires. The white-box run fails on each of these changes, but the
sign-off counts only the twelve runs. The other two sit in the clear
handshake. One arms the path while the restart still waits for the
acknowledge, and the other repeats the clear while the acknowledge is high.
The ``clk_rd`` copies are held at zero through that window and the clear wipes
whatever the first one lets start, so no port shows either. In a trial at
commit 8d95541 each of the two mutants ran one restart for each of the 27
``clk_acq`` cycles from the strobe fall to the end of the restart, with a
trigger in that cycle, and the bench still passed. A second trial at commit
99c452b ran the restart run with ``clk_rd`` slowed, in three seeds. The first
mutant passed every seed at 20, 30, 33 and 37 ns, and failed two at 35 ns and
all three at 40 ns. At those periods the armed bit can cross before the
``clk_rd`` copies are held, so the status reads armed, restarting, armed. The
second passed the restart and clear runs in two seeds at every period up to
100 ns, because it only repeats the clear while nothing runs. The specified
``clk_rd`` is 50 MHz. Neither trial was kept in the project as a script or a
test.

The five are listed as weaknesses of the testbench, not as proofs. The
sign-off's coverage leaves out the drop paths, which only the router unit
bench reaches, the 32-bit wrap, which only the white-box run reaches, and a
table word index that the address arithmetic never forms.

Zero-delay RTL simulation cannot show a Gray count read while it changes, so
the single-step rule of the counts rests on the crossing check and the
constraints, not on the testbench.
