Run 27: release 1.6, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran in a clean clone of
ecb1215 with an empty build folder, with the layout at the pinned 8 threads
and the sign-off at 14 (sign-off 1.6d). It built and signed off release 1.0,
the 90 MHz grade and release 1.6. It took 1 hour 56 minutes (6,990 s), from
20:33 to 22:30. For its first 24 minutes CI ran beside it: ``.ci/run`` from a
clean clone of 7c39cce, whose code is that of ecb1215, with an empty HOME,
passed in 1,433 s.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS pkd: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pkd_90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pkd_lp16: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check and bad case of 1.0 and of the grade passed. On 1.6 every own
check passed but one, so ``make signoff`` ended with an error:

.. code-block:: none

   FAIL ss: clk_rd skew 0.620 ns over 0.6 ns, from g_bank[1].u_bank.u_macro/clk1
        to u_readout.south_capture[4]$_DFF_P_/CLK
   clocks: FAIL (1 listed above)

The project's clock check counts the macro clock pins among a domain's
sinks, and reads it on the flow's extraction and again on the sign-off's. On
the flow's it passed (``clk_rd`` skew 0.544 ns at ss), and the sign-off's own
skew figure, which reads register clock pins only, is 0.541 ns. On the
sign-off's extraction the latest ``clk_rd`` sink, a south strip capture
register, comes 0.13 ns later than on the flow's (3.975 against 3.842 ns at
ss), and the north banks' read clock pins stay the earliest sinks. The miss stands in ``signoff/pending``. The tree rules
of 1.6 (run 26) pad early register leaves in shift and leave the macro read
gates' leaves as built, so the fix is a rule for those leaves and a new
layout, which this run did not try.

The other own checks of 1.6 passed:

.. code-block:: none

   utilization: PASS
   clocks: PASS                       (flow's extraction)
   scan shift: PASS
   hold share: PASS                   1,627 hold cells, 1.55% (limit 8.0%)
   FLOORPLAN PASS: 0 faults
   LEF PASS: 612 pins (2 supply) with 1170 shapes, size and obstructions as in 1.0's LEF
   SPARES PASS: 96 clusters, each tied, open, on a clock leaf and in a strip or the band
   gate proof bad case, closing edge bad case, LEF bad case, spare bad case: refused, as they must
   func worst: g_bank[1].u_bank.u_write_gate.u_gate  7.447  1.118   (gate enable setup, hold at ss)
   faults bad case: every test of a mended fault fails on 1.5's RTL, as it must
   state crossing: BENCH PASS

Final DEFs
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Build
     - md5 of the final DEF
   * - 1.0 (``build/pkd/18_eco_shift.def``)
     - 0bc943ca45af94a64207c92e02b00264, as released
   * - 1.2 (``build/pkd_90/18_eco_shift.def``)
     - 5e17c6e14418d26ac49ed9c9d6922fbc, as released
   * - 1.6 (``build/pkd_lp16/18_eco_shift.def``)
     - 601a92ba95a77076b670f3a54c2c5dc7, the last layout of run 26

Release 1.6 beside release 1.5
------------------------------

Sign-off's extraction unless the flow's is named; 1.5's figures are those of
run 24.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.5
     - 1.6
   * - Setup, func at ss / tt / ff (ns)
     - +2.909 / +5.174 / +5.556
     - +2.903 / +5.074 / +5.488
   * - Setup, shift at ss / tt / ff (ns)
     - +1.062 / +6.841 / +9.109
     - +1.424 / +7.184 / +9.417
   * - Hold, func at ss / tt / ff (ns)
     - +0.310 / +0.160 / +0.098
     - +0.490 / +0.206 / +0.101
   * - Hold, shift at ss / tt / ff (ns)
     - +0.465 / +0.202 / +0.098
     - +0.490 / +0.206 / +0.101
   * - Hold cells, share of cell area
     - 1,417, 1.42%
     - 1,627, 1.55%; at most 0.59% needed (ff shift)
   * - ``clk_acq`` insertion at ss / tt / ff, flow / sign-off extraction
     - 3.186 / 1.738 / 1.153; 3.207 / 1.778 / 1.181
     - 3.106 / 1.695 / 1.128; 3.109 / 1.721 / 1.147
   * - Skew per domain at most, flow / sign-off extraction (own check)
     - 0.463 / 0.450
     - 0.544 / 0.620 (``clk_rd`` at ss, open)
   * - Sign-off's skew figure, clock slew at tt
     - 0.566 ns, 144.1 ps
     - 0.541 ns, 132.3 ps
   * - Power at the workload (macros an estimate)
     - 90.76 mW
     - 92.21 mW
   * - Static IR drop
     - 0.196%
     - 0.194%
   * - Cells synthesized, placed; cell area
     - 36,188; 62,760; 668,745 um2
     - 36,075; 63,028; 672,998 um2
   * - Mutants, coverage
     - 29 of 30, 19 of 20; 98.852 / 98.408%
     - 29 of 30, 19 of 20; 97.995 / 97.384%
   * - Throughput and readout
     - 16, no word lost; 1; 3
     - 16, no word lost; 1; 3

The power split on 1.6 (flow's extraction, tt, the sign-off's activity) reads
92.44 mW with the limits' 24 mW for the macros, of which the macros' clock
pins take 9.63 mW on port 0 and 0.60 mW on port 1, as in 1.4. The surviving
mutants are 1 (a Gray bit of the published level 2 count stuck at 0) and 95
(the release of the clear handshake), the pair that survived in 1.5 under
the numbers 0 and 95. Coverage lost 0.9 points of lines and 1.0 of
branches. The lines and branches not covered are the drop events, overflow
flag and wrap flags of ``pkd_bank_router``, which the twelve runs do not
reach (the router's unit bench and the white-box run do), one default of the
table's read mux, and four branches of the state code's step that no
transition of the segment table takes (running from 111, closed from a code
with bit 0 or bit 1 low).

What failed or went unchecked
-----------------------------

- The own clock check on the sign-off's extraction (above). After the run,
  4e4261b let the tree match pad the macro read gates' leaves as well. On a
  development layout of that commit (final DEF
  8e3978a3d6ba556031c964735aebe059) the four north read gates' leaves took
  ``clkbuf_16`` pads, the own check on the sign-off's extraction read
  ``clk_rd`` 0.388 / 0.244 / 0.166 ns at ss / tt / ff and passed, and the
  sign-off's clocks, slack, electrical and macros checks passed with the
  register figures of run 27. Run 28 is the make signoff of that layout.
- The release run first started at b4659fc was stopped after four minutes,
  when the partial sign-off of that layout read a skew figure of 0.6002 ns
  (run 26).
- CI took 1,433 s beside the release run and 1,271 s at b4659fc beside
  trial layouts, over the 20 minutes aimed at. It was not run alone.
