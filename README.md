# Haifal-PKD

Haifal-PKD is the peak-detect and envelope decimator of one input channel of
an oscilloscope acquisition ASIC. It takes 16 8-bit samples per `clk_acq`
cycle at 75 MHz, trims each lane with its own gain and offset, passes the
corrected samples east, and builds a six-level min/max envelope pyramid in
eight SRAM banks that the display processor reads on its own clock. It is one
flat sky130hd block (`pkd_top`) with three asynchronous clock domains, eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros and full scan, delivered to chip
integration as a routed hard block.

![Placed design](doc/images/placed.png)

The picture shows the placed design: the two bank rows (dark), with
correction (orange), aligner and trees (yellow), pyramid (light green),
bank queues (green), segment table (purple), readout and count crossings
(red) and the ring and configuration (blue) in the band between them.

## Status

The design is not signed off. The trial netlist is placed on its floorplan
with scan stitched, and a first clock tree has been built on it. Routing,
the hand-off views and a whole sign-off run are still to come. RTL freeze has
not been declared, so the outline is not yet fixed.

## Targets and results

Figures come from the runs recorded in [runs/](runs/runs.rst), at the commit
named there. SRAM figures rest on the macro's typical-only Liberty and are
estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Cells | about 36,000 (ceiling 72,000) | 35,059 at `QUEUE_DEPTH` 6 | synthesis, 2 |
| Utilization at the floorplan | 46% | 46.0% (core 3,046.6 x 1,904.0 um) | placement, 3 |
| Setup at ss, placed, clk_acq | slack 0 at 13.333 ns | +3.25 ns | placement, 3 |
| Setup at ss, placed, clk_rd | slack 0 at 20 ns | +4.10 ns | placement, 3 |
| Setup at ss, placed, clk_ring | slack 0 at 50 ns | +28.90 ns | placement, 3 |
| clk_acq insertion delay | at most 3.5 ns at every corner | 4.18 ns at ss (missed), 2.36 at tt, 1.61 at ff | clock tree trial, 3 |
| Skew per domain | 0.6 ns | 1.91 ns on clk_acq at ss (missed) | clock tree trial, 3 |
| Hold at ss, tt and ff | met in both modes | not run yet | |
| Hold-repair share of cell area | under 8% per corner | not run yet | |
| Static IR drop | 3% per rail | not run yet | |
| Acquisition throughput | 16 samples a cycle | see the testbench run | bench |
| Readout | one word a cycle, latency at most 4 | see the testbench run | bench |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | Plan and specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench and the SRAM simulation model |
| `model/` | Python reference model, case generator, queue occupancy |
| `tests/cases/` | Generated test cases and hand-written bad inputs |
| `constraints/` | One SDC per mode (`func`, `shift`) |
| `flow/` | One Tcl script per layout stage, and the project's own checks |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | Sign-off configuration and the specification's limits |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The flow needs the tools listed in `tools/README.rst`, the sky130A kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
`build/` may be a link to a scratch folder.

```
make ci          # the test command that CI runs
make place       # synthesis through detailed placement
make cts-trial   # a first clock tree on the placed design
```

`make ci` runs `signoff run signoff/pkd.toml --only lock,design,bench`, the
model's self-checks, the flow through global placement with its floorplan
and scan check, the equivalence proof of that netlist against the RTL, and
`signoff run --early` on the placed design.
