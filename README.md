# Haifal-PKD

Haifal-PKD is the peak-detect and envelope decimator of one input channel of
an oscilloscope acquisition ASIC. It takes 16 8-bit samples per `clk_acq`
cycle at 75 MHz, trims each lane with its own gain and offset, passes the
corrected samples east, and builds a six-level min/max envelope pyramid in
eight SRAM banks that the display processor reads on its own clock. It is one
flat sky130hd block (`pkd_top`) with three asynchronous clock domains, eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros and full scan, delivered to chip
integration as a routed hard block. Release 1.2 is a speed grade of the same
block with `clk_acq` at 90 MHz (1.44 GS/s), laid out anew in the same
outline and pins, and release 1.4 a revision of the 75 MHz block for less
power, with clock gates on registers and on the macro clock pins, and spare
cells. Release 1.4 supersedes release 1.3. Release 1.5 is a metal-only change
of 1.4 that counts triggers in the closed state, made on 1.4's spare cells
with 1.4's base layers. Release 1.6 is the power revision laid out anew with
1.5's function and six faults of the envelope path, the readout and the
crossings mended, which every earlier release carries; it replaces 1.4 and
1.5.

![Routed design](doc/images/routed.png)

The picture shows the routed block from its GDS (met2 red, met3 green, met4
blue, met5 straps violet): the two bank rows with their channels, and the
band between them that holds the acquisition logic. The placed design with its units in colour is in
[doc/images/placed.png](doc/images/placed.png).

## Targets and results

Figures come from run 13 at commit 5a53455, unless another run is named
(see [runs/](runs/runs.rst)). The sign-off's figures are from its own
extraction. SRAM figures rest on the macro's typical-only Liberty and are
estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Cells | about 36,000 (ceiling 72,000) | 35,044 at `QUEUE_DEPTH` 6 on the frozen RTL (35,059 at f847b57, 38,118 at depth 8) | synthesis, 1, 2 and 13 |
| Outline | die 5,905,100 um2 at most | 5,905,073 um2 (3,066.36 x 1,925.76 um) | 13 |
| Utilization | 46% at the floorplan | 46.00%; 50.24% routed, taps and fill apart | 13 |
| Setup | met at ss with 5% OCV and uncertainty | +2.16 / +5.16 / +5.53 ns at ss / tt / ff; shift +4.81 at ss | 13 |
| Hold at ss / tt / ff, func | met | +0.408 / +0.189 / +0.099 ns | 13 |
| Hold at ss / tt / ff, shift | met | +0.472 / +0.199 / +0.099 ns | 13 |
| Hold-repair share of cell area | under 8% per corner | 1.27% (8,083 um2, 1,521 cells); at most 0.51% needed by any one corner and mode | own check, 13 |
| clk_acq insertion delay | at most 3.5 ns at every corner | 3.35 / 1.84 / 1.24 ns at ss / tt / ff with derates (3.24 / 1.83 / 1.24 on the sign-off's extraction) | own check, 13 |
| Skew per domain | 0.6 ns | at most 0.435 ns on the flow's extraction (`clk_rd` at ss) and 0.398 ns on the sign-off's (`clk_acq` at ss), arrivals without derates; the sign-off's own figure 0.398 ns | own check and sign-off goal, 13 |
| Static IR drop | 3% per rail | 0.20% (3.6 mV) at 109.6 mW, of which the macros' 51.8 mW is an estimate | 13 |
| DRC, LVS, antennas | clean | no DRC marker, LVS clean, no antenna violation | 13 |
| Acquisition throughput | 16 samples a cycle | 16, no word lost | workload run, 13 |
| Readout | one word a cycle, latency at most 4 | 1 word a cycle, latency 3 cycles | workload run, 13 |
| Testbench | 12 runs under 40 s | 12 runs, 11.9 s in Verilator (sign-off); 18.6 s in the simulator (04e2e33) | 13 |
| Coverage | 90% of lines and branches | 98.75% and 98.36% | 13 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 13 |

## Release 1.0

Release 1.0 carries the faults that release 1.6 mends, but for the clip
flags, which it does not have.

Release 1.0 is commit 710fb9e. It is signed off by run 14,
a `make signoff` from a clean checkout of that commit, which ends `SIGNOFF
PASS` with the project's own checks passing (see [runs/](runs/runs.rst)).
Its layout is the one of run 13 (5a53455), rebuilt from the same scripts.
The RTL is frozen at commit 493f33d and the outline is fixed (3b1aab3): core
3,046.12 x 1,904.00 um, die 3,066.36 x 1,925.76 um. `make views` writes the
hand-off folder that [doc/integration.rst](doc/integration.rst) lists.

Closed in this release: the `clk_acq` insertion delay at ss is 3.35 ns with
derates (3.24 ns on the sign-off's extraction), and the skew of every domain
at every corner is at most 0.44 ns on the flow's extraction and 0.40 ns on
the sign-off's (run 13). `signoff/pending` holds no row.

Still open:

- SRAM timing and power rest on the macro's typical-only Liberty, so every
  macro figure below is an estimate (51.8 mW of the 109.6 mW).
- Five mutants survive the sign-off's bench (28 of 30 and 17 of 20 caught,
  run 13). Mutants 0, 90 and 92 change count bits that the twelve runs cannot
  reach, and the white-box run of `make ci` fails on each of them. Mutants 30
  and 97 sit in the clear handshake and show at no port at the specified
  `clk_rd`. The plan's verification section lists these and the other
  weaknesses of the testbench.
- The `clk_acq` insertion at ss is 3 ps inside the 3.35 ns that the closure
  aimed at, on the flow's extraction, and the layout trials of run 13 moved
  it by 0.05 to 0.1 ns from one layout to the next.
- The worst setup path at ss lost about 1 ns against run 12 because the
  setup repair of the shift-mode hold stage, which sees only shift timing,
  sized the correction's adders down for area (run 15). Keeping cells at
  their size there (`-skip_size_down`) gave +3.5 ns back in a trial, and is
  left for a later release.
- The 858 hold cells that functional mode leaves untimed are all timed in
  shift, where the kit's D-pin hold check of a scan flop applies while it
  shifts (run 15). None is timed in neither mode. They take 0.59% of the
  cell area for a check that no operating mode needs.

## Release 1.1

Release 1.1 carries the six faults that release 1.6 mends.

Release 1.1 is commit 2610b1f. It adds the clip flags, status bits 18 and 19
(Haifal-PKD interface, Clip flags), as a functional ECO on the routed
database of release 1.0, whose RTL, scripts and final DEF stay as released.
The RTL, model and testbench change is one patch, `eco/pkd-1.1.patch`, that
make applies to a copy under `build/eco`, and the ECO has its own sign-off
configuration, `signoff/pkd_eco.toml`, with the locked limits and a frozen
table that starts from 1.0's final DEF. Run 16, a `make signoff` from a clean
checkout of that commit, rebuilt 1.0 to its released DEF, and both
configurations end `SIGNOFF PASS` with the own checks passing.

| Figure | 1.0 | 1.1 |
| --- | --- | --- |
| Cells added, moved, removed (frozen check) | | 123 (10 flops, 46 gates, 67 buffers), 0, 0 |
| Setup at ss, func / shift | +2.16 / +4.81 ns | +1.14 / +4.80 ns |
| Hold at ss / tt / ff, both modes | +0.408 / +0.189 / +0.099 ns at worst | the same |
| Hold cells, share | 1,521, 1.27% | 1,521, 1.27% |
| `clk_acq` insertion at ss, flow / sign-off extraction | 3.347 / 3.241 ns | 3.347 / 3.241 ns |
| Largest skew move | | 2 ps |
| Mutants, coverage | 28/30, 17/20; 98.75 / 98.36% | 29/30, 17/20; 98.79 / 98.38% |

Pins and the LEF abstract are unchanged, and the other hand-off views are
renewed (see the integration notes). After the run, the interface's sentence
on reads after `rst_rd_n` was made exact (design review, case 22), with no
change to the design, the patch or the scripts. Closed in this release: the clip
flags, specified and reviewed, built without moving a 1.0 cell. Still open
in 1.1, besides the items of 1.0: the patched bench fails its restart run in
the four-state simulator (it passes in Verilator, which the sign-off runs),
the new word-flag path is the worst setup path at ss (+1.14 ns), the
bench holds one read around each flag set to one where the interface allows
either value (run 16). Its layout pictures, made from 1.1's final database by
run 20, are [doc/images/placed_1.1.png](doc/images/placed_1.1.png) and
[doc/images/routed_1.1.png](doc/images/routed_1.1.png).

## Release 1.2, the 90 MHz grade

Release 1.2 carries the six faults that release 1.6 mends, since it has 1.1's
function.

Release 1.2 (`pkd_90`) is commit 53a3e4d. It runs `clk_acq` at 90 MHz
(11.111 ns) with the function of release 1.1, cycle for cycle. Run 18, a
`make signoff` from a clean checkout of that commit, rebuilt 1.0 and 1.1 to
their released final DEFs and the grade to the layout of run 17, and all
three configurations end `SIGNOFF PASS` with the own checks passing. It is built from 1.1's patched sources with
no RTL of its own, and laid out anew by the scripts of 1.0 in the outline,
pins, pin order and supply pins of 1.0, with its own constraints
(`constraints/pkd_90_*.sdc`), design file, flow settings
(`grade/pkd_90_settings.tcl`) and sign-off configuration
(`signoff/pkd_90.toml`, limits `signoff/pkd_90.limits.toml`). The plan's
section on release 1.2 gives the budgets and settings, and the integration
notes what the grade changes for the chip. The figures below are from run
17 at commit 9fffdba (see [runs/](runs/runs.rst)), which run 18 gave again,
on the sign-off's extraction unless the flow's is named.

![Routed 90 MHz grade](doc/images/routed_90.png)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, func at ss / tt / ff | met with 5% OCV and 0.4 ns uncertainty at 11.111 ns | +1.334 / +2.788 / +3.211 ns | 17 |
| Setup, shift at ss / tt / ff | met | +0.838 / +5.569 / +7.464 ns | 17 |
| Hold at ss / tt / ff, func | met | +0.425 / +0.189 / +0.086 ns | 17 |
| Hold at ss / tt / ff, shift | met | +0.426 / +0.189 / +0.086 ns | 17 |
| Hold-repair share of cell area | under 8% per corner | 1.40% (8,882 um2, 1,652 cells); at most 0.53% needed by any one corner and mode | own check, 17 |
| `clk_acq` insertion delay | at most 3.5 ns at every corner | 3.29 / 1.81 / 1.20 ns at ss / tt / ff on the flow's extraction, 3.22 / 1.83 / 1.23 on the sign-off's | own check, 17 |
| Skew per domain | 0.6 ns | at most 0.454 ns on the flow's extraction and 0.441 ns on the sign-off's; the sign-off's own figure 0.440 ns | own check and sign-off goal, 17 |
| Scan chains | eight, within 5% | 1,251 to 1,252 flops, two lockup latches | own check, 17 |
| Static IR drop | 3% per rail | 0.244% (4.4 mV) at 127.3 mW, of which the macros' 59.9 mW is an estimate | 17 |
| DRC, LVS, antennas | clean | no DRC marker, LVS clean, no antenna violation | 17 |
| Outline, pins, LEF | those of 1.0 | frozen ports, pins, pin order and outline pass; LEF equal to 1.0's, supply pins included, antenna figures apart | 17 |
| Cells, utilization | ceiling 72,000; 46% at the floorplan | 36,884 in the synthesized netlist; 46.10% at the floorplan, 50.17% routed | 17, 18 |
| Throughput and readout | 16 samples a cycle, one word a cycle, latency at most 4 | 16, no word lost; 1 word a cycle, latency 3 | workload run at 11.111 ns, 17 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 17 of 20; 98.79 / 98.38% | 17 |

Closed in this release: the grade meets every limit of its configuration in
both modes at every corner, with the worst functional setup at ss on the
multiplier and the bank queues' enqueue paths (+1.26 ns on the flow's
extraction) and the word flag of 1.1 at +1.82 ns. The shift-mode setup
repair no longer sizes cells down (the finding of run 15), and held
port-tree buffers are sized up by the ECO stage where their slew would pass
0.4 ns.

Still open in the grade:

- Macro timing and power are estimates, as in 1.0 and 1.1.
- Mutant 24 of the locked bench survives at 11.111 ns, where it is caught at
  13.333 ns, besides 1.1's survivors 0, 90, 92 and 97 (run 17).
- The patched bench's restart run fails in the four-state simulator at
  11.111 ns as in 1.1. It passes in Verilator, which the sign-off runs.
- 914 hold cells are timed in shift only, as 858 are in 1.1.
- The `rst_acq_n` order of the count copies keeps 8.9 ns at 50 MHz `clk_rd`,
  from 26.7 ns at 75 MHz, by the plan's count of edges.

## Release 1.4, the power revision

Release 1.4 carries the six faults that release 1.6 mends.

Release 1.4 (`pkd_lp`) is commit e86169c. It is the 75 MHz block with the
function of release 1.1, cycle for cycle, laid out anew for less power in the
outline, pins, pin order and supply pins of 1.0, with 96 spare clusters for a
later metal-only change. Run 22, a `make signoff` from a clean checkout of
that commit, rebuilt 1.0, 1.1 and 1.2 to their released final DEFs, and ends
`SIGNOFF PASS` on `pkd`, `pkd_eco`, `pkd_90` and `pkd_lp`, with the own
checks passing.

The RTL change is two patches applied after 1.1's. `lp/pkd-1.3.patch` puts 31
clock gates on 1,265 registers that the workload clocks while they hold,
proven equal to 1.1's patched RTL by the equivalence checker.
`lp/pkd-1.4.patch` puts a clock gate in front of each macro clock pin, opened
by the bank's read enable on port 1 and by the write enable and its one-cycle
copy on port 0, which gives the macro one deselected edge after each run of
writes. The macros' clock pins took 27.6 of the 107.5 mW of release 1.3,
because the SRAM's Liberty charges every clock edge whatever the chip
select. The gates' proof is written out in the plan. The revision's
placement, tree, spare-cell, routing and tree-match scripts in `lp/` take the
place of those of the same name in `flow/`, with its own constraints
(`constraints/pkd_lp_*.sdc`) and sign-off configuration
(`signoff/pkd_lp.toml`, limits `signoff/pkd_lp.limits.toml`). The plan's
sections on releases 1.3 and 1.4 give the power split, the gates and the
trees, and the integration notes the power, the spare list and what changes
for the chip. Figures are from run 22 on the sign-off's extraction, beside
release 1.3's (run 20), unless the flow's is named.

![Placed power revision, units in colour, macro clock gates red, spare clusters black](doc/images/placed_lp.png)

The routed revision is in [doc/images/routed_lp.png](doc/images/routed_lp.png).

| Target | Limit | 1.3 (run 20) | 1.4 (run 22) |
| --- | --- | --- | --- |
| Power at the workload | at most 104.0 mW | 107.54 mW, open | 90.76 mW (macros' 34.38 mW an estimate) |
| Macro clock pins, Liberty (flow's split) | | 27.62 mW | 10.24 mW |
| Setup, func at ss / tt / ff | met with 5% OCV and uncertainty | +2.087 / +5.083 / +5.483 ns | +2.907 / +5.174 / +5.556 ns |
| Setup, shift at ss / tt / ff | met | +1.579 / +6.894 / +9.083 ns | +1.065 / +6.842 / +9.110 ns |
| Hold, func at ss / tt / ff | met | +0.483 / +0.195 / +0.094 ns | +0.310 / +0.160 / +0.098 ns |
| Hold, shift at ss / tt / ff | met | +0.360 / +0.193 / +0.094 ns | +0.465 / +0.202 / +0.098 ns |
| Hold-repair share of cell area | under 8% per corner | 1.49% (1,669 cells); at most 0.66% needed | 1.42% (1,417 cells, 9,488 um2); at most 0.62% needed |
| `clk_acq` insertion at ss / tt / ff, flow's extraction | at most 3.5 ns (3.35 ns at ss kept) | 3.322 / 1.823 / 1.230 ns | 3.186 / 1.738 / 1.153 ns |
| Latest macro clock pin at ss, `clk0` / `clk1` (flow) | within the domain's insertion | 3.140 / 3.663 ns | 2.988 / 3.470 ns |
| Skew per domain | 0.6 ns | at most 0.475 ns (flow); sign-off figure 0.530 ns | at most 0.463 ns (flow); sign-off figure 0.566 ns |
| Clock slew at tt | 150 ps (140 ps kept) | 132.2 ps | 144.1 ps, over the 140 ps kept |
| Gate enables at ss, func / shift | met | | +7.542 / +33.385 ns (flow) |
| Static IR drop | 3% per rail | 0.187% (3.4 mV) | 0.196% (3.5 mV) |
| Cells, cell area, utilization | ceiling 72,000; 46% at the floorplan | 36,080 synthesized, 62,434 placed; 664,117 um2; 51.64% routed | 36,188 synthesized, 62,760 placed; 668,745 um2; 51.72% routed |
| Spare cells | about 1% of cell area | 96 clusters | 96 clusters, as in 1.3 |
| Scan chains | eight, within 5% | 1,251 to 1,252 flops | 1,252 to 1,253 flops |
| DRC, LVS, antennas | clean | clean | clean |
| Outline, pins, LEF | those of 1.0 | as 1.0 | frozen ports, pins, pin order and outline pass; LEF equal to 1.0's |
| Throughput and readout | 16 a cycle, one word a cycle, latency at most 4 | 16, no word lost; 1; 3 | 16, no word lost; 1; 3 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 27 of 30, 19 of 20; 98.85 / 98.40% | 27 of 30, 19 of 20; 98.85 / 98.41% |

Still open in the revision:

- Macro timing and power are estimates, as in 1.0 to 1.2; so are 34.4 of the
  revision's 90.76 mW.
- The clock slew at tt reads 144.1 ps on the sign-off's extraction, within
  the 150 ps limit but over the 140 ps that the trees keep, at a gate copy
  already at its largest size. The read gates come out of the tree stage as
  `sdlclkp_1`, which was not traced.
- Mutants 2 and 26 survive in the compares of two gates of 1.3: a trim or an
  upper-level word that changes in that one bit alone is not loaded, and the
  locked bench has no such run. Survivors 0 and 95 as in 1.1.
- The macro clock gates' proofs leave out shift, the first edge after
  power-up and delays, and rest on the macro ignoring an edge with its chip
  select high, which the kit's Liberty and model state and no test shows.
- The patched bench's restart run fails in the four-state simulator, as in
  1.1. It passes in Verilator, which the sign-off runs.
- No exception was written for the hold cells that only shift times.

Closed in this release: the power goal (90.76 mW against 104.0), and with it
the pending row of 1.3. The sign-off's skew figure is 0.566 ns against
0.6, and `clk_acq` insertion at ss 3.186 ns on the flow's extraction against
the 3.35 ns kept.

### Release 1.3, superseded

Release 1.3 is commit c923fca. Its run 20 ended `SIGNOFF OPEN` on `pkd_lp`
with the power goal alone open (107.54 mW), so it was never signed off.
It stays reproducible from that commit, whose final DEF at 8 threads has the
md5 dc5066947fa127999fbec941b593fcbf.

## Release 1.5, the metal-only ECO

Release 1.5 carries the six faults that release 1.6 mends.

Release 1.5 (`pkd_lp_eco`) counts every trigger on a valid word in the
closed state, after a stop and before the restart, in the ignored-trigger
count of the status word (interface, Triggers), which releases 1.0 to 1.4
leave unchanged in that state. It is a metal-only ECO on release 1.4's final
routed database, so wafers of 1.4 held before the first contact above li1
can be finished with new upper masks: no cell is added, moved, removed or
resized. `eco/pkd-1.5.patch` adds the term to the count's step condition, as
the logic that the spares implement, and carries the model and the
testbench. `flow/spare_cones.py` matches the change on 1.4's routed netlist
and picks four cells of two band clusters (`spare_54`, `spare_62`), and
`flow/spare_patch.tcl` rewires them and routes the 12 touched nets again.
The masks that change are mcon to met4; li1, via4 and met5 stay. The plan
(Release 1.5), the integration notes (Release 1.5) and run 24 give the
details. Release 1.5 is commit 9c78087. Run 25, a `make signoff` from a
clean checkout of that commit, rebuilt 1.0, 1.1, 1.2 and 1.4 to their
released final DEFs and ends `SIGNOFF PASS` on `pkd`, `pkd_eco`, `pkd_90`,
`pkd_lp` and `pkd_lp_eco`, with the own checks passing; 1.5's final DEF at
8 threads has the md5 29ae95d582237e32440fc63a0129623a. Figures are from run
24 on the sign-off's extraction, which run 25 repeats, beside 1.4's run 22.

![Routed release 1.5, the rerouted nets in black](doc/images/routed_1.5_zoom.png)

The whole routed block with the nets marked is in
[doc/images/routed_1.5.png](doc/images/routed_1.5.png).

| Target | Limit | 1.4 (run 22) | 1.5 (run 24) |
| --- | --- | --- | --- |
| Cells added, moved, removed, resized | 0 each | | 0, 0, 0, 0; 12 nets rerouted |
| Frozen base layers, pins, outline, clock trees, via4, met5 | as 1.4 | | pass |
| li1 wires and contacts | as 1.4, new contacts on pins | | pass, 24 new contacts on spare and design pins |
| Power at the workload | at most 104.0 mW | 90.76 mW | 90.76 mW (macros' 34.38 mW an estimate) |
| Setup, func at ss / tt / ff | met with 5% OCV and uncertainty | +2.907 / +5.174 / +5.556 ns | +2.909 / +5.174 / +5.556 ns |
| Setup, shift at ss / tt / ff | met | +1.065 / +6.842 / +9.110 ns | +1.062 / +6.841 / +9.109 ns |
| Hold, func at ss / tt / ff | met | +0.310 / +0.160 / +0.098 ns | +0.310 / +0.160 / +0.098 ns |
| Hold, shift at ss / tt / ff | met | +0.465 / +0.202 / +0.098 ns | +0.465 / +0.202 / +0.098 ns |
| Hold-repair share of cell area | under 8% per corner | 1.42% (1,417 cells) | 1.42% (1,417 cells); at most 0.62% needed |
| `clk_acq` insertion and skew by domain | within 20 ps of 1.4's | 3.186 / 1.738 / 1.153 ns (flow) | unchanged on the flow's extraction; within 7 ps on the sign-off's |
| Worst path through the new gates at ss (flow) | met | | +5.543 ns func, +32.210 ns shift; hold +1.924 ns |
| Slew on the rerouted nets at ss | 0.5 ns | | at most 0.411 ns |
| Clock slew at tt, sign-off skew figure | 150 ps, 0.6 ns | 144.1 ps, 0.566 ns | 144.1 ps, 0.566 ns |
| Static IR drop | 3% per rail | 0.196% | 0.196% |
| DRC, LVS, antennas | clean | clean | clean |
| LEF | equal to 1.4's | | byte for byte |
| Testbench | 12 runs under 40 s | 12 runs | 12 runs pass in Verilator (sign-off) and in the four-state simulator, restart run included |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 27 of 30, 19 of 20; 98.85 / 98.41% | 29 of 30, 19 of 20 (2 and 26 now caught); 98.852 / 98.408% |

Closed in this release: the count of closed-state triggers, with no cell
added, moved, removed or resized and the LEF of 1.4; the survivors 2 and 26
of 1.4, now caught by the trim run; the restart run in the four-state
simulator; the spare list and its documents, which state the clusters as
built, with the cause of the empty north strip (run 23).

Still open in release 1.5:

- The read gates of 1.4 leave `clk1` pins at 0.142 to 0.158 ns at tt on the
  sign-off's extraction, three of them past the 150 ps clock slew limit,
  which the sign-off reads on register clock pins only (run 23). A metal-only
  change cannot resize, so the fix (the macro gates at `sdlclkp_4`) waits for
  a base revision, as does the north strip's spare placement.
- The trigger run's restart part rests on the restart outlasting the first
  read that shows it. No drawn mutant fell in the new term; faults put in by
  hand (a count while restarting, from an invalid word, without the clear of
  a restart or of `rst_acq_n`, a step one edge early) all fail the trigger
  run. Survivors 0 and 95 stand, as do the other 1.4 items (SRAM estimates,
  the macro gates' proofs, no shift-only hold exception).

### Releases 1.1, 1.4 and 1.5 outside `make signoff`

`make signoff` no longer builds the ECOs of releases 1.1 and 1.5 or the
layout of 1.4, which release 1.6 does not need. Their scripts, patches and
targets stay in the tree (`make eco-signoff`, `make lp-signoff`, `make
lp-eco-signoff`), outside the build and CI, and each was signed off by a
`make signoff` from a clean checkout of its commit: 1.1 at 2610b1f (run 16),
1.4 at e86169c (run 22) and 1.5 at 9c78087 (run 25).

## Release 1.6, mended envelope, readout and crossings

Release 1.6 (`pkd_lp16`) is commit 7b0ff28. It is the power revision with
release 1.5's function and six faults mended that every earlier release
carries, laid out anew by the revision's flow in the outline, pins, pin
order and supply pins of 1.0. Run 29, a `make signoff` from a clean checkout
of that commit, rebuilt 1.0 and the 90 MHz grade to their released final
DEFs and ends `SIGNOFF PASS` on `pkd`, `pkd_90` and `pkd_lp16`, with every
own check passing. 1.6's final DEF at 8 threads has the md5
8e3978a3d6ba556031c964735aebe059, equal to that of run 28 at 6d91a10, whose
RTL, constraints and layout settings 7b0ff28 keeps. No item is pending.

| Fault (interface rule) | Mend |
| --- | --- |
| A segment with a column phase above 0 was recorded only when the next valid word arrived, and lost if a stop came first (Segment table, Triggers) | The start leaves the aligner whatever follows; table word 2 is written when the trigger is accepted, words 0 and 1 and the count 13 or 14 cycles later |
| Level 0 overwrote words that its count showed valid while the input paused inside a group (Valid words, Levels) | Level 0 holds an open group and sends it when its last word forms |
| The first read after `rst_rd_n` returned zero for entries, counts and status (Read port, Resets) | The copies hold the published values by the first request, at edge 4 |
| Closed was shown before the last words and counts (Acquisition states) | Closed follows the idle router, two cycles after the last count |
| Armed, running and closed crossed as three plain bits (Acquisition states) | A three-bit state code that changes one bit a cycle |
| Design assertions fired in scan shift (integration notes, Shift) | Assertions are off from a shift to the next reset |

The RTL, model and testbench change is `lp/pkd-1.6.patch`, applied after
1.5's. Each new check of the testbench fails on 1.5's RTL and passes on
1.6's (`make lp16-faults-bad-case`), and the state crossing is simulated
with a delay on every status bit (`make state-crossing-sim`). The layout
needed four rules that 1.4 had not (`lp/pkd_lp16_settings.tcl`): leaf
clusters sized with their half-perimeter of wire, lockup latches on free
leaves, early leaves padded in shift, and no synchronizer first stage at
the end of a chain's domain. The plan (Release 1.6), the integration notes
(Release 1.6), the design review (F1 to F5) and runs 26 to 29 give the
details. Figures are from run 29 on the sign-off's extraction, beside 1.5's
(run 24), unless the flow's is named.

![Routed release 1.6](doc/images/routed_1.6.png)

The placed layout with units in colour is in
[doc/images/placed_1.6.png](doc/images/placed_1.6.png).

| Target | Limit | 1.5 (run 24) | 1.6 (run 29) |
| --- | --- | --- | --- |
| Power at the workload | at most 104.0 mW | 90.76 mW | 92.21 mW (macros an estimate) |
| Setup, func at ss / tt / ff | met with 5% OCV and uncertainty | +2.909 / +5.174 / +5.556 ns | +2.903 / +5.074 / +5.488 ns |
| Setup, shift at ss / tt / ff | met | +1.062 / +6.841 / +9.109 ns | +1.424 / +7.184 / +9.417 ns |
| Hold, func at ss / tt / ff | met | +0.310 / +0.160 / +0.098 ns | +0.490 / +0.206 / +0.101 ns |
| Hold, shift at ss / tt / ff | met | +0.465 / +0.202 / +0.098 ns | +0.490 / +0.206 / +0.101 ns |
| Hold-repair share of cell area | under 8% per corner | 1.42% (1,417 cells) | 1.55% (1,627 cells); at most 0.59% needed |
| `clk_acq` insertion at ss / tt / ff, flow's extraction | at most 3.5 ns (3.35 ns at ss kept) | 3.186 / 1.738 / 1.153 ns | 3.106 / 1.695 / 1.128 ns |
| Skew per domain, own check with macro pins, flow / sign-off extraction | 0.6 ns | 0.463 / 0.450 ns | 0.375 / 0.388 ns (`clk_rd` at ss) |
| Sign-off's skew figure, clock slew at tt | 0.6 ns, 150 ps | 0.566 ns, 144.1 ps | 0.541 ns, 132.3 ps |
| Static IR drop | 3% per rail | 0.196% | 0.194% |
| Cells, cell area | ceiling 72,000 | 36,188 synthesized; 668,745 um2 | 36,075 synthesized; 673,098 um2 |
| Scan chains, spares | eight within 5%; about 1% | as 1.4; 96 clusters | eight, lockups on free leaves; 96 clusters |
| DRC, LVS, antennas | clean | clean | clean |
| Outline, pins, LEF | those of 1.0 | as 1.4 | frozen ports, pins, pin order and outline pass; LEF equal to 1.0's |
| Throughput and readout | 16 a cycle, one word a cycle, latency at most 4 | 16, no word lost; 1; 3 | 16, no word lost; 1; 3 |
| Testbench | 12 runs under 40 s | 12 runs | 12 runs, new checks failing on 1.5's RTL |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 19 of 20; 98.852 / 98.408% | 29 of 30, 19 of 20; 97.995 / 97.384% |

Still open in release 1.6:

- The design review's case F5: `rst_acq_n` falling during a clear handshake
  races the request's drop to `clk_rd`, as in every earlier release.
- The first read after `rst_rd_n` returns published values because the
  `clk_rd` period (20 ns) is longer than the crossing bound and the trees'
  difference; a `clk_rd` faster than about 70 MHz would lose that margin.
- Survivors 1 and 95; the one-word acquisition's segment count is read at its
  end, not in the first status read that shows closed (design review F1);
  the state crossing's bench holds every state for at least 8 `clk_acq`
  cycles; the wait for the oldest words and the 1 us rule rest on the plan's
  derivation and were not measured at `QUEUE_DEPTH` 16.
- `make bench-verilator` fails runs 3, 6 and 8 at start-up with its own
  seeds on 1.5's and 1.6's sources alike (run 26); the sign-off's runs pass.
- The items of 1.4 and 1.5 that no fault here touched: SRAM figures are
  estimates, no spare cluster is in the north strip, the macro gates' proofs
  leave out shift, power-up and delays, and no shift-only hold exception is
  written.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | Plan and specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench and the SRAM simulation model |
| `model/` | Python reference model, case generator, queue occupancy |
| `tests/cases/` | Generated test cases and hand-written bad inputs |
| `constraints/` | One SDC per mode (`func`, `shift`), and the pairs of the 90 MHz grade and the power revision |
| `grade/` | The 90 MHz grade's make targets and flow settings |
| `lp/` | The power revision's RTL patches (1.3, 1.4 and 1.6), make targets, flow settings, own stage scripts and the proofs of the macro clock gates |
| `eco/` | The release 1.1 and 1.5 patches, the spare logic of 1.5, and their make targets |
| `flow/` | One Tcl script per layout stage, and the project's own checks |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | Sign-off configuration and the specification's limits |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The flow needs the tools listed in [tools/README.rst](tools/README.rst), the
sky130A kit in `$PDK_ROOT`, the sky130hd platform of the installed flow
scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off. `build/` may be a link to a scratch folder.

```
make ci          # the test command that CI runs (.ci/run)
make place       # synthesis through detailed placement
make route       # clock trees, hold repair, routing, fill and the three ECO stages
make views       # the hand-off in build/pkd/handoff, read back in a fresh router session
make eco-views   # release 1.1: the ECO on 1.0's final database and its hand-off in build/eco/handoff
make grade-views # release 1.2: the 90 MHz grade laid out in build/pkd_90, and its hand-off
make lp-views    # release 1.4: the power revision laid out in build/pkd_lp, and its hand-off
make lp-eco-views # release 1.5: the metal-only ECO on 1.4's final database, and its hand-off
make lp16-views  # release 1.6: the power revision with 1.6's RTL laid out in build/pkd_lp16, and its hand-off
make signoff     # everything from a clean checkout, 1.0, 1.2 and 1.6, the sign-off and the own checks
```

`make ci` runs `signoff run signoff/pkd.toml --only
lock,design,bench,mutants,coverage`, the model's self-checks, the flow
through global placement with its floorplan and scan check (and that check's
three bad inputs), the equivalence proof of that netlist against the RTL
(and a broken netlist that must fail), `signoff run --early` on the placed
design, the router unit bench, and the four-state check that no control
output is unknown after reset. That check must fail before reset, and after
reset on a copy of the RTL whose `rd_rsp_valid` has no reset
(`tests/cases/xcheck_bad.patch`). Last, it runs the white-box run in the
simulator, which deposits counts close to 2^32 inside the design and reads
them across the wrap, and the same run on three faulty copies of the RTL
(`tests/cases/deposit_bad_*.patch`), which must fail. Then it applies the
release 1.1 patch, the power revision's two patches, the 1.5 patch and the
1.6 patch to a copy of the sources, and runs on it the sign-off's lock,
design, bench, mutants and coverage, the proofs of the macro clock gates with
the three copies that they must refuse, the copy without the closing edge
that the scan run must fail, the revision's flow through scan stitching with
its floorplan and scan check, `signoff run --early` on that placement, the
four-state check, the white-box run and its bad copies, the scan run in the
four-state simulator, the state crossing, and the runs with 1.6's new checks
on 1.5's RTL, which must fail (`make lp16-sim`). The grade's bench runs in
`make signoff`. At 7b0ff28, release 1.6, it passed in 1,166 s on landing,
and at 7c39cce, with the same code, in 1,433 s with an empty HOME at 8
threads beside a release run, over the 20 minutes aimed at. `.ci/run` first checks that the tools of
[tools/README.rst](tools/README.rst), Verilator, `signoff`, `$PDK_ROOT` and
`$FLOW_HOME` are there.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off, then the project's own checks on the routed database with
its extracted parasitics: skew per domain and `clk_acq` insertion at every
corner (a second time on the sign-off's extraction), the hold-repair cell share per corner and mode, utilization, and a
scan shift through every chain. Each own check has a bad input under
`tests/cases/` that it is seen to reject (`make checks-bad-cases`).

For the grade, `make signoff` runs after release 1.0 the grade's hand-off
views, the whole sign-off with `signoff/pkd_90.toml`, and the same own
checks on its final stage, with the comparison of its LEF with 1.0's (and a
bad LEF that must fail), the functional slack after every stage, and the
four-state check and white-box run at 11.111 ns.

For release 1.6, `make signoff` runs after the grade 1.6's hand-off views,
the whole sign-off with `signoff/pkd_lp16.toml`, whose verdict must be
`SIGNOFF PASS`, the revision's own checks on 1.6's database (utilization,
clocks on both extractions, scan shift, floorplan and scan rules, the LEF
against 1.0's and its bad LEF, the spare check and its bad cases, the slack
after every stage, the power split with the macros by port, the proofs of
the macro clock gates and their bad copies, the copy without the closing
edge, the gate enable slack, the macro pins' latency and the bank duty),
`make lp16-sim`, and the layout pictures.
