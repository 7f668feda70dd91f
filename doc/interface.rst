Haifal-PKD interface
====================

Haifal-PKD (``pkd_top``) takes 16 unsigned 8-bit samples in every ``clk_acq``
cycle, corrects each lane with its own gain and offset, sends the corrected
words east, and builds a six-level min/max envelope in eight SRAM banks. The
display processor reads the banks, the level write counts, the segment table
and the status on ``clk_rd``. The configuration arrives on a serial ring on
``clk_ring``. This document defines what is seen at the ports and in the
readable registers. It is the reference for the testbench and the Python model
in ``model/``.

Conventions
-----------

A signal is sampled on the rising edge of its clock. "Cycle *t*" is the
interval after rising edge *t*. A value driven in cycle *t* is sampled at
edge *t + 1*. Sample *i* of a word is lane *i*, bits ``8i+7:8i``. Sample
``16n + i`` is lane *i* of the *n*-th valid word. Bit 0 is the least
significant bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_acq``
     - in
     - 1
     -
     - Sample clock, 75 MHz
   * - ``clk_rd``
     - in
     - 1
     -
     - Readout clock, 50 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - Configuration ring clock, 20 MHz
   * - ``rst_acq_n``, ``rst_rd_n``, ``rst_ring_n``
     - in
     - 1 each
     - async
     - Active-low resets, see `Resets`_
   * - ``smp_data``
     - in
     - 128
     - acq
     - Sample word, lane *i* in bits ``8i+7:8i``
   * - ``smp_valid``
     - in
     - 1
     - acq
     - ``smp_data`` holds a word
   * - ``smp_trig``
     - in
     - 1
     - acq
     - Trigger marker of this word, read only with ``smp_valid``
   * - ``pt_in``
     - in
     - 136
     - acq
     - Trigger block pass-through, input
   * - ``cor_data``
     - out
     - 128
     - acq
     - Corrected word
   * - ``cor_valid``
     - out
     - 1
     - acq
     - ``cor_data`` holds a word
   * - ``pt_out``
     - out
     - 136
     - acq
     - Pass-through output
   * - ``rd_req_valid``
     - in
     - 1
     - rd
     - Read request
   * - ``rd_req_ready``
     - out
     - 1
     - rd
     - Request is accepted when both are high
   * - ``rd_req_addr``
     - in
     - 16
     - rd
     - Word address, see `Read address map`_
   * - ``rd_rsp_valid``
     - out
     - 1
     - rd
     - Response word
   * - ``rd_rsp_data``
     - out
     - 32
     - rd
     - Read data
   * - ``ring_data_in``, ``ring_strobe_in``
     - in
     - 1 each
     - ring
     - Configuration ring input
   * - ``ring_data_out``, ``ring_strobe_out``
     - out
     - 1 each
     - ring
     - Configuration ring output to the next channel
   * - ``scan_clk``
     - in
     - 1
     -
     - Test clock, used only while ``scan_en`` is high
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift
   * - ``scan_in``
     - in
     - 8
     - scan
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan
     - Chain outputs, held low until the chains are stitched

Every output is driven from a register of its clock, except ``scan_out``.

Pass-through
------------

``pt_in`` sampled at edge *t* appears on ``pt_out`` in cycle *t + 1*, through
exactly two registers. The pass-through registers have no reset and run in
every mode and during every reset. The bus carries no handshake.

Correction
----------

Lane *i* of a valid word is corrected as

.. math::

   y = \mathrm{sat}_{0,255}\left(\left\lfloor \frac{x \cdot g_i + 64}{128} \right\rfloor + o_i\right)

with the gain ``g_i`` unsigned (Q1.7, 128 is unity) and the offset ``o_i``
signed two's complement. A word sampled at edge *t* with ``smp_valid`` high
leaves on ``cor_data`` in cycle *t + 5* with ``cor_valid`` high. An invalid
word gives ``cor_valid`` low in that cycle, and ``cor_data`` is then free.
``cor_valid`` is low while ``rst_acq_n`` is asserted and until the words
sampled after its release arrive.

Every corrected word uses one set of trims for all its lanes, either the set
that was live before a configuration load or the one after it. Words sampled
before the frame's strobe falls use the old set, and words sampled 4
``clk_ring`` cycles or more after it the new one.

Envelope path
-------------

Acquisition states
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Behaviour
   * - Armed
     - Reached after ``rst_acq_n`` and at the end of a restart. Waits for the
       first valid word with ``smp_trig``. Nothing is written.
   * - Running
     - Entered at that trigger. Every valid word feeds the levels.
   * - Closed
     - Entered after a frame with the stop bit, once the words that the stop
       takes and the open words of every level have been written and their
       counts published. Nothing more is written. Triggers are ignored and
       counted (see `Triggers`_), also those that come after the stop while
       the status still shows running.
   * - Restarting
     - Entered when a frame changes the ratio, the column phase or the
       segment mode, or has the arm bit set. The path stops taking words,
       the queues drain, the counts, table and status counters are cleared
       through the clear handshake with ``clk_rd``, and the state becomes
       armed. Open words are discarded. Corrected samples and the
       pass-through run on.

Exactly one of the status bits armed, running and closed is set in each
state but restarting, in which none is. The state crosses to ``clk_rd`` as a
code that changes one bit per ``clk_acq`` cycle, so no read shows two states
or a state half changed. Closed shows in the status at least two ``clk_acq``
cycles after the last count of the acquisition is published, so the counts
read after a status read that shows closed are final.

The acquisition word count is a 32-bit count of valid words. It is zero for
the trigger word that starts the acquisition and wraps at 2\ :sup:`32`.

Column aligner
~~~~~~~~~~~~~~

With column phase *p* (0 to 15), the aligned stream starts at the trigger
word *m*, and aligned word *k* holds samples ``16(m + k) + p`` to
``16(m + k) + p + 15``. Lane 0 of an aligned word is then the first sample of
a display column. An aligned word exists once both raw words that it spans
have been received, so with *p* above 0 the last aligned word of a segment
waits for the first valid word after it. A stop closes the levels after the
last complete aligned word. With *p* above 0 the samples of the last word
from lane *p* on are then left out of the envelope, because their aligned word
is never completed.

Levels
~~~~~~

The base ratio ``R0`` is 2, 4, 8 or 16 samples per pair. Level *L* (0 to 5)
reduces ``R0 * 4^L`` consecutive aligned samples to one pair (minimum,
maximum). Pairs are taken in sample order from the start of the segment.

Each level packs two pairs into a 32-bit word, the earlier pair in bits 15:0
and the later in bits 31:16, with the minimum in the low byte of each pair.
An empty pair is minimum 0xFF and maximum 0x00.

.. list-table:: Level regions
   :header-rows: 1

   * - Level
     - Words
     - Bank address
     - Read address
   * - 0
     - 2,048
     - 0x000 to 0x7FF
     - 0x0000 to 0x07FF
   * - 1
     - 1,024
     - 0x800 to 0xBFF
     - 0x0800 to 0x0BFF
   * - 2
     - 512
     - 0xC00 to 0xDFF
     - 0x0C00 to 0x0DFF
   * - 3
     - 256
     - 0xE00 to 0xEFF
     - 0x0E00 to 0x0EFF
   * - 4
     - 128
     - 0xF00 to 0xF7F
     - 0x0F00 to 0x0F7F
   * - 5
     - 128
     - 0xF80 to 0xFFF
     - 0x0F80 to 0x0FFF

Every level has a 32-bit word count *c*, cleared by a restart and by
``rst_acq_n``. A level writes its next word at region offset *c* modulo the
region size and then increments *c*. Bank address ``a`` (12 bits) is held in
bank ``a[2:0]`` at row ``a[11:3]``.

Level 0 writes in groups of four words and sends the words of a group to
the banks only once the group is complete, so its count is a multiple of four
and covers whole groups, and no word that the count shows is replaced before
the count passes it by the region size.

Segments and closing words
~~~~~~~~~~~~~~~~~~~~~~~~~~

In segment mode every accepted trigger after the first starts a new segment
at its word. A segment ends at the last aligned word before the next accepted
trigger, or at a stop. At the end of a segment every level closes:

- A partial pair (fewer than ``R0 * 4^L`` samples) is completed over the
  samples that it has.
- A word with one pair is completed with an empty pair in bits 31:16.
- Level 0 then pads its group with words of two empty pairs (0x00FF00FF)
  up to a multiple of four words.
- A level with no open pair and no half word writes nothing.

The next segment starts every level on a new word. A stop closes the running
segment in the same way and publishes every count, including the padded
level 0 group.

Triggers
~~~~~~~~

A trigger is ``smp_trig`` on a valid word. In the armed state the first
trigger starts the acquisition and writes table entry 0. Later triggers are
handled by the first row that applies.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Restarting or in reset
     - No effect, not counted.
   * - Closed, in either mode
     - Ignored, and the ignored-trigger count steps.
   * - Unsegmented mode
     - No effect, not counted.
   * - Fewer than ``MIN_SEGMENT_WORDS`` valid words after the last accepted
       trigger
     - Ignored, and the ignored-trigger count steps.
   * - 32 entries already written
     - Ignored, the count steps and the table-full flag sets.
   * - Otherwise
     - Closes the running segment, starts a new one and writes the next
       table entry.

A stop takes every word sampled before its strobe falls and none sampled 4
``clk_ring`` cycles or more after it. The closed state takes the words after
the last one that the stop takes, up to the first word of the restart that
follows. A counted trigger on the word sampled at ``clk_acq`` edge *t* steps
the count at edge *t + 1* and in the published status at edge *t + 2*. Reads
of the count then follow the rule of the clip flags (`Clip flags`_), with *T*
the time of edge *t + 2*. Releases 1.0 to 1.4 do not count triggers in the
closed state. A word with ``smp_valid`` low carries no trigger.

``MIN_SEGMENT_WORDS`` is 2. At that spacing and above the model finds at
most six words in any queue, for every ratio and trigger pattern that it
tried (Haifal-PKD implementation plan, Queue sizing). ``QUEUE_DEPTH`` is
therefore 6 or more, and no legal configuration then drops a word.

Bank writes and queues
~~~~~~~~~~~~~~~~~~~~~~

Each bank has a write queue of ``QUEUE_DEPTH`` words. In one cycle a bank can
receive one word from each level, and the words enter in level order, level
0 first. The queue writes one word a cycle into the bank. A word that finds
the queue full is dropped. A dropped word sets the sticky overflow flag and
is retired as if written, so its level's count moves on. Its bank word then
keeps old data. Each level counts its drop events, the cycles in which at
least one of its words was dropped.

The level's published count steps only when every word below it has been
written or dropped. It steps at most once per ``clk_acq`` cycle.

Segment table
~~~~~~~~~~~~~

Entry *k* (0 to 31) holds three words.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Field
   * - 0
     - 10:0
     - Level 0 start word (region offset)
   * - 0
     - 20:11
     - Level 1 start word
   * - 0
     - 29:21
     - Level 2 start word
   * - 1
     - 7:0
     - Level 3 start word
   * - 1
     - 14:8
     - Level 4 start word
   * - 1
     - 21:15
     - Level 5 start word
   * - 2
     - 31:0
     - Acquisition word count of the trigger word

Other bits read zero. An entry is written once per acquisition. Word 2 is
written in the cycle that its trigger is accepted. Words 0 and 1 are written,
and the segment count steps, 13 ``clk_acq`` cycles later with a column phase
of 0 and 14 with a phase above 0, whatever words follow.

Read port
---------

A request is accepted at edge *t* when ``rd_req_valid`` and ``rd_req_ready``
are both high. ``rd_rsp_valid`` is high in cycle *t + 3* with
``rd_rsp_data`` for that address, and low in every cycle that follows no
accepted request. There is no back-pressure. ``rd_req_ready`` is low while
``rst_rd_n`` is asserted and until its release has passed the reset
synchronizer (see `Resets`_), and high otherwise, so one word can be read in
every cycle.

Read address map
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Contents
   * - 0x0000 to 0x0FFF
     - Bank word at bank address ``rd_req_addr[11:0]``
   * - 0x1000 to 0x105F
     - Segment table, entry *k* word *j* at 0x1000 + 3k + j
   * - 0x1060 to 0x1065
     - Published word count of level 0 to 5, 32 bits
   * - 0x1066
     - Status
   * - 0x1067
     - Drop events
   * - others
     - Zero

.. list-table:: Status (0x1066)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 5:0
     - Segment count, 0 to 32 (entries written)
   * - 6
     - Table full (sticky)
   * - 7
     - Armed
   * - 8
     - Running
   * - 9
     - Closed
   * - 10
     - Ring error (sticky until ``rst_ring_n``)
   * - 11
     - Overflow (sticky), any word dropped
   * - 17:12
     - Count wrapped (sticky), bit 12 + *L* set once level *L*'s count has
       passed 2\ :sup:`32`
   * - 18
     - Clipped high (sticky), see `Clip flags`_
   * - 19
     - Clipped low (sticky), see `Clip flags`_
   * - 23:20
     - Zero
   * - 31:24
     - Ignored-trigger count, saturating at 255

.. list-table:: Drop events (0x1067)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 4L+3:4L
     - Level *L*'s drop events, saturating at 15
   * - 31:24
     - Zero

Counts, flags and the table are cleared by a restart and by ``rst_acq_n``,
except the ring error.

Clip flags
~~~~~~~~~~

A sample is limited when its sum before saturation, ``floor((x * g + 64) /
128) + o`` in `Correction`_, lies outside 0 to 255. Clipped high (status bit
18) sets when a sample of an acquisition word had a sum above 255, and
clipped low (bit 19) when one had a sum below 0. A sum of exactly 255 or 0
sets nothing. The sum is that of the trims that corrected the word, so where
the first word with new trims is free (`Correction`_), so are the flags of
those words. The acquisition words are the words that feed the levels: the
trigger word that starts the acquisition, and every later valid word taken
in the running state, up to and including the last word that the stop takes
(`Triggers`_). Words taken in the armed, closed or restarting state, and
words with ``smp_valid`` low, set neither flag. All 16 lanes of an
acquisition word count, also the lanes that the aligner leaves out of the
envelope with a phase above 0.

For a limited sample of the word sampled at ``clk_acq`` edge *t*, the flag is
set in the published status at edge *t + 5*, in the same cycle as the
corrected word reaches ``cor_data``. Let *T* be the time of that edge at the
``clk_acq`` pin. A status read accepted at ``clk_rd`` edge *r* takes the
status that the synchronizer's first stage took at edge *r*. It shows zero
when edge *r* comes at or before *T*, and shows the flag when edge *r* comes
15 ns or more after *T*. The 15 ns are the crossing bound of 13.333 ns, from
the flag register's clock pin to the synchronizer, and the difference of the
two clock trees' insertion delays, which is under 1 ns at every corner. With
*r0* the last ``clk_rd`` edge at or before *T*, the read accepted at *r0*
shows zero, the read accepted at *r0 + 1* shows one if that edge comes 15 ns
or more after *T* and either value otherwise, and every read accepted from
*r0 + 2* on shows one. Its data is on ``rd_rsp_data`` three cycles after it
is accepted.

Both flags stay set until a restart or ``rst_acq_n`` clears them, with the
other status counters. These rules hold for reads accepted before the strobe
of the frame that starts a restart falls, or before ``rst_acq_n`` falls, and
the flags then behave as follows.

- Restart, with *S* the time at which the strobe falls at this channel. A
  flag whose *T* comes after *S* may show in no read. Reads accepted from *S*
  until *S* + 340 ns + (``QUEUE_DEPTH`` - 6) ``clk_acq`` periods show either
  value, and later reads show zero until a limited sample of the new
  acquisition sets a flag, by the rule above. The bound covers the frame's
  crossing to ``clk_acq``, the drain through the retire line of
  ``QUEUE_DEPTH`` stages, the crossing bound and one ``clk_rd`` cycle to
  hold the copies (Haifal-PKD implementation plan, Crossings).
- ``rst_acq_n``, with *F* the first ``clk_rd`` edge after the pin falls. A
  word sets no flag if the pin falls before its edge *t + 5*. The read
  accepted at *F* follows the rule above, the read at the next edge shows
  either value, and every later read shows zero until the reset ends and a
  limited sample of a new acquisition sets a flag.
- ``rst_rd_n`` clears only the ``clk_rd`` copies. Counting edges after its
  release as in `Resets`_, every read from the first, accepted at edge 4,
  shows the published flags by the rule above, unless a restart or
  ``rst_acq_n`` holds the copies at zero, by the rules above.

The corrected samples, ``cor_data`` and every other field do not depend on
the flags. Release 1.0 has no clip flags and reads bits 18 and 19 as zero.

Valid words
~~~~~~~~~~~

A level *L* whose published count is *c* and whose region holds *S* words
has written the words at offsets ``(c - n) mod S``, the newest first. While
its wrap flag (status bit 12 + *L*) is clear, n runs from 1 to ``min(c, S)``.
Once the flag is set the 32-bit count has passed 2\ :sup:`32` and restarted
small, but the region is full, so n runs from 1 to *S* and the oldest word is
at offset ``c mod S``, the write position. The flag and the count cross to
``clk_rd`` separately, so the status is read after the count. The data at
those offsets is valid and stays so until the word *S* places later is
written, which the count shows within *N* = (``QUEUE_DEPTH`` + 1)
``clk_acq`` periods + 60 ns. Table entry *k* is valid when *k* is below the
segment count.

Every count, table entry and status field shows what a sample word
determines in reads accepted 1 us or more after the last word that it
depends on is sampled, and what a frame determines 1 us or more after its
strobe falls, while the reset pins are high.

Order of events that can meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - Read of a bank word that is being written
     - Undefined data. The published count never covers such a word.
   * - Read at or beyond a level's count
     - Undefined data.
   * - Read of the oldest words of a wrapped region
     - The word may already be replaced by a write that the count does not
       show yet. A reader that needs the oldest words reads the count again
       in a request accepted at least *N* (`Valid words`_) after the last
       of them, and drops every word that the new count has passed by the
       region size.
   * - Table read while an entry is written
     - The entry is at or above the segment count, so its data is
       undefined. Entries below the count never change.
   * - Two levels on one bank in one cycle
     - Both are queued, lower level first.
   * - Trigger on the last word of an acquisition that a stop then ends, with
       *p* above 0
     - The segment is recorded in the table with no aligned word, and every
       level writes nothing for it.
   * - Triggers closer than ``MIN_SEGMENT_WORDS``
     - The later one is ignored and counted.
   * - Ring frame ending during a handshake
     - Not loaded, and the ring error flag sets.
   * - Configuration change while running
     - The running acquisition is abandoned and a restart follows. Published
       counts go to zero through the clear handshake, never in a step that a
       reader could see as a larger count.
   * - Stop and arm in one frame
     - Arm wins: a restart, with no closing words.
   * - Counts and status read across a restart
     - Each published count reads either a count of the old acquisition or
       one of the new, never more than the words written since its start.
   * - Limited sample in the last words before a restart or ``rst_acq_n``
     - Its flag may never show. Reads in the windows of `Clip flags`_ show
       either value, and later reads show zero.
   * - Status read while a flag sets
     - Zero or one, within the one read that `Clip flags`_ leaves free.

Configuration ring
------------------

Each channel's part of a frame is 280 bits, ``F[279:0]``, sent ``F[279]``
first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 279:264
     - Control word, below
   * - 263:136
     - Gain of lane *i* in ``F[136 + 8i +: 8]``, unsigned Q1.7
   * - 135:8
     - Offset of lane *i* in ``F[8 + 8i +: 8]``, signed
   * - 7:0
     - Check field

.. list-table:: Control word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 1:0
     - Ratio code, ``R0 = 2 << code`` (0 for 2, 3 for 16)
   * - 5:2
     - Column phase *p*
   * - 6
     - Segment mode
   * - 7
     - Arm: restart even with unchanged settings
   * - 8
     - Stop: close the acquisition and publish every open word
   * - 15:9
     - Zero, ignored

The check field is the CRC-8 of ``F[279:8]`` in the order sent, with
polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1, initial value 0xFF, no
reflection and no final inversion. Equivalently, the same CRC over all 280
bits is zero. The initial value makes an all-zero frame fail the check, as a
ring cleared by its reset would otherwise pass one to the next channel.

While ``ring_strobe_in`` is high the ring shifts ``ring_data_in`` in on each
``clk_ring`` edge. ``ring_strobe_out`` is ``ring_strobe_in`` delayed by one
register. ``ring_data_out`` is the bit shifted out of the 280-bit register,
registered, and is low after each ``clk_ring`` edge that samples
``ring_strobe_in`` low. With four channels in series the controller holds
the strobe for 1,120 cycles and sends the last channel's part first.

When the strobe falls, the last 280 bits received are copied into the hold
register and sent to ``clk_acq`` if all of these hold:

- the strobe was seen low after the end of ``rst_ring_n``,
- it was high for at least 280 cycles,
- the check field matches,
- no earlier transfer to ``clk_acq`` is still in progress.

Otherwise nothing is loaded and the ring error flag sets. The strobe must
stay low for at least 8 ``clk_ring`` cycles between frames, which covers the
transfer. The hold register has no reset.

A loaded frame takes effect in ``clk_acq`` within 4 ``clk_ring`` cycles. Its
trims apply to words entering the correction from then on. Its control word
is compared with the live one. A different ratio, phase or segment mode, or
the arm bit, starts a restart. The stop bit alone closes a running
acquisition and has no effect in any other state.

After ``rst_acq_n`` the live configuration is the default: every gain 128,
every offset 0, ratio code 3 (``R0`` = 16), phase 0, unsegmented. The frames
that came before it are not reloaded.

Resets
------

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Its minimum length is 200 ns, and the three
clocks must run while it is asserted. A reset of one domain is also seen,
through a synchronizer, by the other domains, which clear their receiving
half of each crossing with it synchronously and keep running.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_acq_n``
     - Correction, envelope path, queues, counts, table and status counters
       cleared, ``cor_valid`` low, live configuration to its default, state
       armed after release. The sample bus is ignored while the reset is
       seen. The ``clk_rd`` side holds its copies of counts and status, all
       but the ring error, at zero while it sees the reset, and the
       published counts go to zero only after it does. The ring side treats
       a transfer as still in progress until the reset ends.
   * - ``rst_rd_n``
     - Readout pipeline cleared, ``rd_req_ready`` and ``rd_rsp_valid`` low,
       copies of counts and status zero while the reset is asserted. The
       first request accepted after the release returns the published
       counts, status and table entries, unless a restart or ``rst_acq_n``
       holds the copies at zero. A clear handshake in progress
       completes after the release. Acquisition runs on.
   * - ``rst_ring_n``
     - Shift register, output registers and transfer state cleared, ring
       error cleared. Until the strobe has been seen low, the ring shifts
       and passes it on, and its fall loads nothing and sets the ring
       error. The ``clk_acq`` side clears its receiving half without
       loading. Acquisition and readout run on.

Counting the first rising edge of a clock at least 1 ns after its reset pin
rises as edge 1 (an edge less than 1 ns after it may also count as edge 1),
the first valid sample word is taken at edge 3 of ``clk_acq``,
``rd_req_ready`` is high from edge 3 of ``clk_rd`` on (so the first request
can be accepted at edge 4), and the ring takes a strobe that was low at edge
3 of ``clk_ring`` or later.

Scan
----

While ``scan_en`` is high, ``scan_clk`` drives all three clock trees, every
clock gate is open and every reset synchronizer passes its pin directly.
``scan_en`` is low in functional operation, and capture is timed as the
functional mode. The eight chains are stitched by the layout flow.

Integration rules
-----------------

The top level must withhold ``smp_trig`` from every channel, from the frame
that restarts them or the ``rst_acq_n`` pulse until all four channels read
the armed bit, so that their acquisitions start on the same word. A channel
that was armed before the frame can still read armed for a short time after
its strobe falls, while the frame crosses to ``clk_acq`` and the cleared bit
crosses back to ``clk_rd``. Status reads accepted from 300 ns after the
strobe falls at the last channel of the chain show the restart (4
``clk_ring`` cycles for the frame to take effect, five ``clk_acq`` cycles for
the state to reach the status, and the crossing bound), so the wait for
armed starts there.

After an ``rst_acq_n`` pulse the wait for armed starts when the pulse ends.
A channel that was armed before the pulse can read armed only early in the
pulse, because ``clk_rd`` holds its copies at zero from its third or fourth
edge after the pin falls (at most 80 ns) and a read samples the status two
cycles after it is accepted. The copies stay at zero until the fourth or
fifth ``clk_rd`` edge after the pin rises, and by then the published status
has been cleared (at the ninth ``clk_acq`` edge after the fall) and carries
only what ``clk_acq`` sets after its release. This holds for a pulse of at
least 200 ns with ``clk_rd`` at 50 MHz.

An acquisition is ended with a frame whose stop bit is set, sent after the
last sample word of interest. The data of a running acquisition that is not
stopped is valid up to the published counts.
