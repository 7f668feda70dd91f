Runs
====

One row for each run that decided something. Slack is the worst setup slack
at ss with 5% OCV and each clock's uncertainty, per clock where it matters.
Hold, overflow and DRC are given once the run reaches the stage that
measures them.

.. list-table::
   :header-rows: 1
   :widths: 5 12 14 24 7 8 10 6 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `1 <001-first-synthesis.rst>`_
     - 69b1bba
     - clock tree trial
     - acq +2.79, rd +4.40, ring +28.82 (placed)
     - 0
     - not run
     - 3 tracks
     - not run
     - 38,118 cells, 426,673 um\ :sup:`2`
   * - `2 <002-queue-depth.rst>`_
     - f847b57
     - synthesis
     -
     -
     -
     -
     -
     - 35,059 cells at depth 6
   * - `3 <003-placement-depth-6.rst>`_
     - 010b93f
     - clock tree trial
     - acq +3.25, rd +4.10, ring +28.90 (placed)
     - 0
     - not run
     - not run
     - not run
     - 392,129 um\ :sup:`2` cells, 46.0%
   * - `4 <004-first-routed-pass.rst>`_
     - f6f929e, dbf7e08
     - whole sign-off
     - +2.34, worst of both modes; hold ff -0.008
     - 0
     - 3 ends at ff
     - 1,764 tracks, then 0
     - 0
     - 632,250 um\ :sup:`2` cells
   * - `5 <005-second-signoff.rst>`_
     - dbf7e08
     - whole sign-off
     - +2.45, worst of both modes; hold shift ss -0.80
     - 0
     - 265 ends in shift
     - 0
     - 0
     - 646,455 um\ :sup:`2` cells
   * - `6 <006-third-signoff.rst>`_
     - af0626d
     - whole sign-off
     - +3.17 func ss, +2.07 shift ss
     - 0
     - +0.092 at ff
     - 0
     - 0
     - 636,284 um\ :sup:`2` cells
   * - `7 <007-signoff-pass.rst>`_
     - a6b3908
     - whole sign-off, PASS
     - +3.17 func ss, +2.07 shift ss
     - 0
     - +0.092 at ff
     - 0
     - 0
     - 636,856 um\ :sup:`2` cells
   * - `8 <008-clean-rebuild.rst>`_
     - 114fbc1
     - make signoff from a clean checkout, PASS
     - +3.17 func ss, +2.07 shift ss
     - 0
     - +0.092 at ff
     - 0
     - 0
     - 636,856 um\ :sup:`2` cells
   * - `9 <009-handoff-rebuild.rst>`_
     - 8d95541
     - make signoff from a clean checkout, PASS
     - +3.17 func ss, +2.07 shift ss
     - 0
     - +0.092 at ff
     - 0
     - 0
     - 636,856 um\ :sup:`2` cells
   * - `10 <010-skew-trim.rst>`_
     - bedebed
     - whole sign-off, PASS, with the skew trim
     - +3.46 func ss, +2.27 shift ss
     - 0
     - +0.100 at ff
     - 0
     - 0
     - 631,163 um\ :sup:`2` cells
   * - `11 <011-clean-rebuild.rst>`_
     - 6d0403c
     - make signoff from a clean checkout, PASS
     - +3.46 func ss, +2.27 shift ss
     - 0
     - +0.100 at ff
     - 0
     - 0
     - 631,163 um\ :sup:`2` cells
   * - `12 <012-port-trees.rst>`_
     - 17c64a0
     - whole sign-off, PASS, with the port trees
     - +3.20 func ss, +3.33 shift ss
     - 0
     - +0.100 at ff
     - 0
     - 0
     - 634,910 um\ :sup:`2` cells
   * - `13 <013-clock-rematch.rst>`_
     - 5a53455
     - make signoff from a clean checkout, PASS, trees matched again on extracted wires
     - +2.16 func ss, +4.81 shift ss
     - 0
     - +0.099 at ff
     - 0
     - 0
     - 637,779 um\ :sup:`2` cells
   * - `14 <014-release-1.0.rst>`_
     - 710fb9e
     - release 1.0, make signoff from a clean checkout, PASS
     - +2.16 func ss, +4.81 shift ss
     - 0
     - +0.099 at ff
     - 0
     - 0
     - 637,779 um\ :sup:`2` cells
   * - `15 <015-release-1.0-findings.rst>`_
     - 710fb9e, 17c64a0
     - release 1.0 and run 12 rebuilt at 8 threads, worst setup path traced, hold cells by mode
     - +2.02 func ss (flow's extraction)
     - 0
     - +0.088 at ff
     - 0
     - 0
     - 637,779 um\ :sup:`2` cells
   * - `16 <016-release-1.1.rst>`_
     - 2610b1f
     - release 1.1, the clip-flag ECO on 1.0's database, make signoff from a clean checkout, PASS for both
     - +1.14 func ss, +4.80 shift ss
     - 0
     - +0.099 at ff
     - 0
     - 0
     - 638,704 um\ :sup:`2` cells
   * - `17 <017-grade-90.rst>`_
     - bfa3fbf, 9fffdba
     - 90 MHz grade, whole sign-off of the grade twice: slew on a held scan_en net, then all passed but the record
     - +1.33 func ss, +0.84 shift ss (11.111 ns)
     - 0
     - +0.086 at ff
     - 0
     - 0
     - 633,523 um\ :sup:`2` cells
   * - `18 <018-release-1.2.rst>`_
     - 53a3e4d
     - release 1.2, make signoff from a clean checkout, PASS for 1.0, 1.1 and the 90 MHz grade
     - +1.33 func ss, +0.84 shift ss (11.111 ns)
     - 0
     - +0.086 at ff
     - 0
     - 0
     - 633,523 um\ :sup:`2` cells
   * - `19 <019-power-revision.rst>`_
     - a537577 to c923fca
     - power revision: power split, three attempts, two whole sign-offs (power, trunk slew, then skew open) and a partial one
     - +2.09 func ss, +1.58 shift ss
     - 0
     - +0.094 at ff
     - 0
     - 0
     - 663,674 um\ :sup:`2` cells
   * - `20 <020-release-1.3.rst>`_
     - c923fca
     - release 1.3, make signoff from a clean checkout, PASS for 1.0, 1.1 and 1.2, OPEN for the revision on its power goal alone (107.54 mW)
     - +2.09 func ss, +1.58 shift ss
     - 0
     - +0.094 at ff
     - 0
     - 0
     - 664,117 um\ :sup:`2` cells
   * - `21 <021-macro-clock-gates.rst>`_
     - e86169c
     - revision with macro clock gates, two whole sign-offs and a partial one; power 90.76 mW, the trunk on the default rule
     - +2.91 func ss, +1.07 shift ss
     - 0
     - +0.098 at ff
     - 0
     - 0
     - 668,745 um\ :sup:`2` cells (own check)
   * - `22 <022-release-1.4.rst>`_
     - e86169c
     - release 1.4, make signoff from a clean checkout, PASS for 1.0, 1.1, 1.2 and the revision (90.76 mW)
     - +2.91 func ss, +1.07 shift ss
     - 0
     - +0.098 at ff
     - 0
     - 0
     - 668,745 um\ :sup:`2` cells
   * - `23 <023-release-1.4-findings.rst>`_
     - e86169c
     - release 1.4 read again: spares by region, tree stage traced at 4 threads (10_cts as released), macro clock pin transitions
     - as run 22
     - 0
     - as run 22
     - 0
     - 0
     - 668,745 um\ :sup:`2` cells
   * - `24 <024-metal-eco.rst>`_
     - 25d873a
     - release 1.5, metal-only ECO on 1.4's database, sign-off in two parts (one trial failed slew at ss), 12 nets rerouted
     - +2.91 func ss, +1.06 shift ss
     - 0
     - +0.098 at ff
     - 0
     - 0
     - 668,745 um\ :sup:`2` cells, none added
   * - `25 <025-release-1.5.rst>`_
     - 9c78087
     - release 1.5, make signoff from a clean checkout, PASS for 1.0, 1.1, 1.2, 1.4 and 1.5, DEFs of 1.0 to 1.4 as released
     - +2.91 func ss, +1.06 shift ss
     - 0
     - +0.098 at ff
     - 0
     - 0
     - 668,745 um\ :sup:`2` cells, none added
   * - `26 <026-release-1.6-layout.rst>`_
     - eeda5fa to 2e30ca2
     - release 1.6: mends in simulation, seven trial layouts of the revision's flow on new netlists, one whole sign-off (crossings failed) and partial ones
     - +2.90 func ss, +1.42 shift ss
     - 0
     - +0.101 at ff
     - 0
     - 0
     - 670,647 um\ :sup:`2` cells (provisional patch)
   * - `27 <027-release-1.6.rst>`_
     - ecb1215
     - release 1.6, make signoff from a clean checkout: PASS for 1.0, 1.2 and 1.6, DEFs of 1.0 and 1.2 as released; own clock check of 1.6 open on the sign-off's extraction (clk_rd 0.620 ns)
     - +2.90 func ss, +1.42 shift ss
     - 0
     - +0.101 at ff
     - 0
     - 0
     - 672,998 um\ :sup:`2` cells
   * - `28 <028-release-1.6-signoff.rst>`_
     - 6d91a10
     - release 1.6, make signoff from a clean checkout: PASS for 1.0, 1.2 and 1.6, own clock check of 1.6 passing; the gate slack script stopped at a pad (fixed at c04d92c, passing on this database)
     - +2.90 func ss, +1.42 shift ss
     - 0
     - +0.101 at ff
     - 0
     - 0
     - 673,098 um\ :sup:`2` cells
   * - `29 <029-release-1.6-signoff.rst>`_
     - 7b0ff28
     - release 1.6, make signoff from a clean checkout: PASS for 1.0, 1.2 and 1.6 with every own check passing; DEFs of 1.0, 1.2 and 1.6 equal to run 28's
     - +2.90 func ss, +1.42 shift ss
     - 0
     - +0.101 at ff
     - 0
     - 0
     - 673,098 um\ :sup:`2` cells
