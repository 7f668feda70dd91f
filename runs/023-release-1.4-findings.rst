Run 23: release 1.4 read again, spare regions and macro clock edges
===================================================================

Every figure below was read on release 1.4's final database (commit e86169c,
built in run 22), ``build/pkd_lp/18_eco_shift.odb`` and ``.def``, whose DEF
md5 stays 0d8991ffc1c3a639d1a19e4ec800a3c5. The check scripts are those of
bc3e765 with this run's uncommitted changes to ``flow/spare_list.py``,
``flow/macro_latency.tcl`` and ``lp/pkd_lp.mk``. No stage was rebuilt, and
no script that a stage of 1.4 reads was changed. The reports of this run are
in ``build/pkd_lp/reports/findings14``.

Spare cells
-----------

The plan and the integration notes placed the 16 ``clk_rd`` clusters two over
each bank, in the north and south strips. The list of run 22 puts all 16 in
the south strip, with the flops between 46.24 and 51.68 um, and none in the
north. ``lp/place_detail.tcl`` picks the strip of a bank's clusters with

.. code-block:: tcl

   set y [expr {[$box yMin] > $band_high ? [$core yMax] - round(40 * $dbu) : [$core yMin] + round(40 * $dbu)}]

where ``band_high`` is the upper edge of the band that ``bank_band`` in
``flow/load.tcl`` returns, the lowest lower edge of the north banks. The
north banks are placed at y = 1,412.76 um, so ``band_high`` is 1412760 in
database units, and each north bank's own ``yMin`` is that same number. The
strict test ``1412760 > 1412760`` is false, as it is for the south banks at
94.86 um, so all eight banks send their two clusters to the core's south edge
plus 40 um (10.88 + 40 = 50.88 um, snapped to the row at 48.96 um). The
north banks stand over the south banks at the same x, so the south strip gets
four clusters under each south bank, at a quarter and three quarters of its
width, and the legalizer spreads them over three rows.

The next base revision should test a bank's lower edge against the band's
lower edge, ``[$box yMin] > $band_low`` (511.40 um, the south banks' upper
edge). The north clusters then go to the core's north edge less 40 um, near
1,874 um, inside the north strip. The change moves cells, so a metal-only
revision can't make it, and 1.4 keeps its clusters as built. The plan
(Release 1.3: the power revision, Spare cells) and the integration notes
(Release 1.4, Spare cells) now describe them as built.

``flow/spare_list.py`` now places each cluster's flop in a region taken from
the DEF's own rows: the core is the rows' extent, and the two runs of rows
that the banks cut (78.88 to 527.68 um and 1,395.36 to 1,846.88 um, the banks
with their halo) divide it into the south strip (10.88 to 78.88 um), the band
(527.68 to 1,395.36 um) and the north strip (1,846.88 to 1,914.88 um). A flop
outside all three, in a channel between banks or off the rows, is a fault,
and so is a DEF with no rows or with other than two runs of cut rows. Each
flop's clock is traced back through the tree and the root mux to its port.
The generated table now names the release, the run and the commit in its
first lines and gives the count by region.

.. code-block:: none

   region       clusters  clock
   north strip         0  none
   band               80  80 on clk_acq
   south strip        16  16 on clk_rd
   SPARES PASS: 96 clusters, each tied, open, on a clock leaf and in a strip or the band
   spare bad case: a missing spare flop, a spare output on a net and a spare flop between banks refused, as they must

The new bad case moves ``spare_85_flop`` to (720.06, 299.20) um, in the
channel between the first two south banks:

.. code-block:: none

   FAIL spare_85_flop at (720.06, 299.20) um is in neither strip nor the band
   SPARES FAIL: 1 faults

Macro clock edges
-----------------

The read gates (port 1, ``clk_rd``) leave the tree stage as
``sdlclkp_1`` and the write gates as ``sdlclkp_4``. To see where, the tree
stage was run again outside the build folder at 4 threads, from 1.4's
``9_place_detail.odb``, with the macro gates' size read after each step. Its
``10_cts.def`` is the same file as run 22's (md5
6937a1b9ab1834fd40deb55320456f23).

.. list-table:: Size of the macro clock gates through the tree stage
   :header-rows: 1

   * - After
     - Read gates
     - Write gates
   * - Detailed placement (stage input)
     - ``sdlclkp_2``
     - ``sdlclkp_2``
   * - Leaf drivers (``lp/cts_leaves.tcl``)
     - ``sdlclkp_4``
     - ``sdlclkp_4``
   * - Trunk and taps (``lp/cts_trunk.tcl``)
     - ``sdlclkp_4``
     - ``sdlclkp_4``
   * - Tree builder (``clock_tree_synthesis`` in ``lp/cts_trees.tcl``)
     - ``sdlclkp_1``
     - ``sdlclkp_4``
   * - Tap match, scan feed, leaf sizing, kept cells, repair
     - ``sdlclkp_1``
     - ``sdlclkp_4``

The leaf step gives every gate that drives a macro clock pin alone the
``sdlclkp_4`` of the gate copies. The tree builder then treats the gates as
its sinks and sizes them by their load, as it does the register gates: of
those in ``10_cts``, 307 with one to four loads came out at ``sdlclkp_1`` and
1,331 with two to eleven at ``sdlclkp_4``. A read gate drives one ``clk1`` pin
(6.89 fF) over 3.1 to 4.6 fF of wire, a write gate one ``clk0`` pin over 7.5
to 9.9 fF (flow's SPEF at tt), so the read gates carry the smaller load. The
builder's own threshold was not seen.

Nothing after the builder sizes them back. The leaf step of ``lp/cts.tcl``
sizes up a leaf whose sinks see more than 0.125 ns at tt, but it takes only
``clkbuf`` leaves and reads the sinks on the ``X`` net, which a gate lacks.
On ``10_cts`` with placement estimates the ``clk1`` pins already read 0.147
to 0.159 ns at tt, and the ``clk0`` pins 0.088 to 0.091 ns. The next step sets
every clock cell ``dont_touch``, so no repair of a later stage resizes them,
and a metal-only change can't.

For the next base revision, ``lp/cts_trees.tcl`` should put the 16 macro
gates back to ``sdlclkp_4`` right after ``clock_tree_synthesis``, before the
tap match, which measures the ``clk_rd`` port trees through them. The leaf
step of ``lp/cts.tcl`` should also take the gate leaves, read at the loads of
``GCLK``, and size a gate up to ``sdlclkp_4`` where they pass 0.125 ns at
tt. The write gates at ``sdlclkp_4`` drive more load and read at most
0.090 ns at tt, so the read pins should come out below that, which a new
layout has to show.

``flow/macro_latency.tcl`` now gives each macro clock pin's transition (the
larger of rise and fall) and the SRAM view's last clock slew index, and per
domain the worst transition and the count of pins past that index. It fails
where a pin has no transition or the view has no clock slew axis. From the tt
report on the flow's extraction:

.. code-block:: none

   sram_slew_index_ns 0.040
   g_bank[2].u_bank.u_macro/clk1 clk_rd        1.776         0.163 g_bank\[2\].u_bank.u_read_gate.u_gate (sky130_fd_sc_hd__sdlclkp_1)
   domain clk_acq macro_pins 8 latest_macro_ns 1.624 latest_sink_ns 1.738 mean_sink_ns 1.642 worst_transition_ns 0.090 past_index 8
   domain clk_rd macro_pins 8 latest_macro_ns 1.890 latest_sink_ns 1.892 mean_sink_ns 1.848 worst_transition_ns 0.163 past_index 8

The arrivals are those of run 21. The sign-off's extraction loaded without a
warning, and on both extractions the only drivers without parasitics are open
outputs (1,143 each: spare cells, tie cells, antenna loads and the unused
``dout0`` pins), no clock net among them.

.. list-table:: Transition at each macro clock pin, ns, flow's / sign-off's extraction
   :header-rows: 1

   * - Pin
     - Gate
     - ss
     - tt
     - ff
   * - bank 0 ``clk0``
     - ``sdlclkp_4``
     - 0.164 / 0.161
     - 0.090 / 0.089
     - 0.063 / 0.063
   * - bank 1 ``clk0``
     - ``sdlclkp_4``
     - 0.161 / 0.160
     - 0.090 / 0.089
     - 0.063 / 0.063
   * - bank 2 ``clk0``
     - ``sdlclkp_4``
     - 0.158 / 0.159
     - 0.089 / 0.089
     - 0.062 / 0.063
   * - bank 3 ``clk0``
     - ``sdlclkp_4``
     - 0.150 / 0.150
     - 0.085 / 0.086
     - 0.059 / 0.060
   * - bank 4 ``clk0``
     - ``sdlclkp_4``
     - 0.147 / 0.148
     - 0.083 / 0.085
     - 0.058 / 0.059
   * - bank 5 ``clk0``
     - ``sdlclkp_4``
     - 0.154 / 0.151
     - 0.087 / 0.086
     - 0.060 / 0.059
   * - bank 6 ``clk0``
     - ``sdlclkp_4``
     - 0.157 / 0.155
     - 0.088 / 0.088
     - 0.061 / 0.061
   * - bank 7 ``clk0``
     - ``sdlclkp_4``
     - 0.152 / 0.148
     - 0.085 / 0.084
     - 0.059 / 0.058
   * - bank 0 ``clk1``
     - ``sdlclkp_1``
     - 0.256 / 0.247
     - 0.156 / 0.151
     - 0.113 / 0.110
   * - bank 1 ``clk1``
     - ``sdlclkp_1``
     - 0.260 / 0.252
     - 0.158 / 0.155
     - 0.115 / 0.113
   * - bank 2 ``clk1``
     - ``sdlclkp_1``
     - 0.272 / 0.261
     - 0.163 / 0.158
     - 0.118 / 0.115
   * - bank 3 ``clk1``
     - ``sdlclkp_1``
     - 0.250 / 0.242
     - 0.153 / 0.149
     - 0.112 / 0.110
   * - bank 4 ``clk1``
     - ``sdlclkp_1``
     - 0.238 / 0.232
     - 0.145 / 0.142
     - 0.106 / 0.105
   * - bank 5 ``clk1``
     - ``sdlclkp_1``
     - 0.246 / 0.239
     - 0.150 / 0.147
     - 0.109 / 0.108
   * - bank 6 ``clk1``
     - ``sdlclkp_1``
     - 0.250 / 0.241
     - 0.152 / 0.147
     - 0.111 / 0.108
   * - bank 7 ``clk1``
     - ``sdlclkp_1``
     - 0.242 / 0.234
     - 0.149 / 0.145
     - 0.109 / 0.107

Every ``clk1`` pin is over the 140 ps that the trees keep at tt (up to
0.163 ns on the flow's extraction and 0.158 ns on the sign-off's). Five of
them (banks 0 to 3 and 6) are also over the 150 ps limit on the flow's
extraction, and three (banks 0 to 2) on the sign-off's. The sign-off's clock slew of 144.1 ps is
read at ``u_table.g_entry[11].word1[9]`` over 10,121 register clock pins and
leaves the macro pins out, so it does not see them.

The SRAM view (``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``) indexes
its 36 delay and constraint tables, the read data delay and edge of
``dout0`` and ``dout1`` and the setup and hold of the port inputs, by the
clock pin's edge on their first axis, which ends at 0.04 ns in both templates
(``CELL_TABLE``, ``input_net_transition``, and ``CONSTRAINT_TABLE``,
``related_pin_transition``). All 16 pins are past it at every corner, from
0.058 to 0.272 ns, so every figure that the timer reads at a macro clock pin is
extrapolated. Every one of the 36 tables is flat along that axis, so the
extrapolation returns the value at 0.04 ns. The clock pins' power is not
indexed by slew: each ``internal_power`` group of ``clk0`` and ``clk1`` is
scalar (13.81 pJ an edge), as are the pulse width and period checks. The
view is typical only, so the macro figures at ss and ff and every macro power
figure are estimates.

Checks run
----------

- ``make lp-spares lp-spares-bad-case`` and ``make lp-spare-table
  CLOCK_RUN=22 CLOCK_COMMIT=e86169c``, with ``LP_DIR`` set to a folder of
  this run that links the final DEF, so that the reports do not replace run
  22's. These targets read the final DEF alone and have no prerequisites.
  All passed, and the table was written again.
- ``make lp-macro-latency CHECK_STAGE=18_eco_shift
  CHECK_SPEF='build/pkd_lp/18_eco_shift_%.spef' THREADS=4``, and again with
  the sign-off's extraction (``CHECK_SPEF=.../parasitics/@.spef``), each with
  ``REPORT_DIR`` and ``LOG_DIR`` in this run's folder and ``-o lp-source``.
  The source copy's stamps matched, so ``lp-source`` would have rebuilt
  nothing; it was skipped so that its links in the build were not written.
- The new macro latency failure, by hand: a copy of the SRAM view with its
  templates' first axes renamed (``input_transition_time``, and the
  constraint axes swapped) loads, and the check stops with ``no clock slew
  index`` and make stops with an error. There is no make target for it.
- A DEF with its rows removed fails the spare check (``no units, rows,
  components or nets``), by hand.

Not checked
-----------

- The fixes were not tried. Neither the placement of the north clusters nor
  the read gates at ``sdlclkp_4`` was laid out, and the figures given for them
  are expectations.
- Why the tree builder sizes the read gates down and leaves the write gates
  was inferred from the loads. The builder's sizing rule was not seen.
- The register clock pin at 144.1 ps and its gate copy were not traced.
- The sign-off was not run. Its extraction was read only by the macro
  latency check and the annotation count.
