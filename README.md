# Quagga-TDC

Quagga-TDC is the time-to-digital readout core of a 32-channel muon chamber front-end chip. It timestamps the leading and trailing strobes of 32 drift tubes in 260 ps bins, pairs them into hit words, keeps each group of eight channels in its own L1 buffer (a two-port 512x32 SRAM), selects the hits in a window around each level-1 accept or passes every hit in triggerless mode, frames them and sends the frames to the serializer as 16-bit halves through a derandomizer of two more SRAMs. It is built flat in IHP SG13G2 at 120.24 MHz (clk_core), with clk_bx at 40.08 MHz, clk_ro at 80.16 MHz and pclk at 20 MHz, in two modes (`func` and `shift`).

![Final layout](runs/images/final.png)

The picture is the final layout of the release build (0f6a7a5): three macro columns (L1 banks 0 and 1, 2 and 3, derandomizer), with the clock lanes in the two column gaps, capture and pairing in the south band, trigger and APB in the north band, and the cells in green. runs/images/clock_tree_final.png shows the routed clk_core tree of the same database over the floorplan.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its layout was built from a clean checkout of 0f6a7a5 with an empty build folder, and its `make signoff` ran on 4711476, which changes no stage input (runs/release_1_0.rst).

The design is **not signed off**. The last whole `signoff run` (the release build) ended SIGNOFF OPEN: 26 checks pass and three stay open, each with its figure and cause in `signoff/pending`:

- slack: setup -0.262 ns at slow on 3 endpoints, from the read-data registers of group 0's matcher into time_passed and the FIFO gate enables. Hold is met at every corner and in both modes;
- clocks: 10 clock pins at up to 162.6 ps of slew at typical against 150 ps, on leaf nets of the packer that the routed-design repairs rerouted;
- electrical: 19 SRAM input pins over their 0.595 ns slew limit at slow (worst 0.948 ns) and 5 SRAM outputs over 64 fF (worst 112.5 fF).

The slack and electrical misses share a cause. The placer put some read-data registers and write-stage drivers of the lower banks south of their macro row, or in the next column, so their nets run around the macros. A placement region for each group's matcher and write stage in its channel follows from this and has not been run. These pass: lock, design, size, structure, bench, coverage, mutants, gate simulation, equivalence, RTL, crossings, placement, macros, grid, routing, antenna, parasitics, corners, power, IR drop, DRC, LVS, constrained, exceptions, SDC and goals. Of the project's own checks, scan shift, the reset check and the clock, schedule and hold-buffer measurements pass on the release build, and the floorplan check fails on two points that stand in `signoff/pending`: nine antenna diodes that the routed repairs placed beside clock-lane buffers in the column gaps, and one hit input register 151.3 um from its pin against 150 um. The block is flat, so flat timing across a hierarchy does not apply.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Readout rate, sustained workload | at least 40.08 M words/s | 40.08 | sign-off bench, 0f6a7a5 |
| Trigger latency at the ports, less readout latency | at most 10 clk_core cycles | 8 | sign-off bench, 0f6a7a5 |
| Testbench runs | all pass | 12 of 12, on RTL and on the final netlist | sign-off bench and gatesim, 0f6a7a5 |
| Line and branch coverage | 90% each | 100%, 97.5% | sign-off coverage, 0f6a7a5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% (survivors 1, 13 and 99 caught by the bound assertions of `make assertion-checks`) | sign-off mutants, 0f6a7a5; runs/mutants_first.rst |
| Planned size | about 30,000 cells | 31,118 logic cells at depth 4 (37,919 synthesized) | runs/trial_synthesis.rst, ec0dd1e; sign-off size, 0f6a7a5 |
| Die and starting utilization | formula of the plan, 53% | 2,537.76 x 1,160.46 um (2,944,969 um2, goal at most 2,945,000), 53.0% | sign-off placement and goals, 0f6a7a5 |
| Final utilization | | 64.4% (955,082 um2 of cells) | sign-off placement, 0f6a7a5 |
| Setup, slow, func and shift | met | -0.262 ns func, +16.018 ns shift | sign-off slack, 0f6a7a5 |
| Setup, typical and fast | met | +3.043 and +3.309 ns func | sign-off slack, 0f6a7a5 |
| Hold, slow, typical and fast, both modes | met | +0.218, +0.127, +0.035 ns | sign-off slack, 0f6a7a5 |
| Recovery and removal | met | +3.263 ns, +0.309 ns at worst | sign-off slack, 0f6a7a5 |
| Insertion delay of every clock | at most 2.7 ns | clk_core 2.139, clk_bx 2.060, clk_ro 1.264, pclk 1.108 ns at slow | make measure, 0f6a7a5 |
| Skew within each domain | at most 0.6 ns | clk_core 0.340, clk_bx 0.002, clk_ro 0.012, pclk 0.105 ns at slow | make measure, 0f6a7a5 |
| Scheduled pins against the skew schedule | within 150 ps | all within it (SRAM pins -0.887 to -1.011 ns at slow against -0.95) | make measure, 0f6a7a5 |
| Clock pin slew | at most 150 ps | 162.6 ps at typical on 10 pins | sign-off clocks, 0f6a7a5 |
| SRAM pin slew and load | 0.595 ns, 64 fF at slow | 0.948 ns on 19 pins, 112.5 fF on 5 pins | sign-off electrical, 0f6a7a5 |
| Hold buffers | under 8% of standard-cell area | 0.92% (538 buffers) | make measure, 0f6a7a5 |
| Hit-bus input registers within 150 um of their pins | all 384 | 383 of 384 (worst 151.3 um) | make check-floorplan, 0f6a7a5 |
| Scan shift through every chain | all eight | 8 of 8 (5 x 1,647, 17, 85, 240 flops) | make scan-shift, 0f6a7a5 |
| Control outputs known after reset | all | all | make xcheck, 0f6a7a5 |
| Static IR drop per rail | at most 2.5% | 0.047% VSS, 0.058% VDD | sign-off ir, 0f6a7a5 |
| Power, workload at typical | | 37.95 mW | sign-off power, 0f6a7a5 |
| DRC and LVS | clean | 0 violations, clean | sign-off drc and lvs, 0f6a7a5 |
| Antenna | none | none | sign-off antenna, 0f6a7a5 |
| Hand-off views against flat timing | within 50 ps | 3,000 port checks, largest departure 4 ps | make handoff-check, 0f6a7a5 |

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off and judges everything that the project builds. The flow also uses OpenROAD-flow-scripts (`$FLOW_HOME`, for synthesis only), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`). The reference model needs only Python 3.

## Test command

```
make ci
```

This runs the reference model's self-test, the four-state reset check and its planted fault, the testbench with the assertions bound into matcher, derandomizer and l1_buffer (`make assertion-checks`), `signoff run signoff/quagga_tdc.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement (whose global-placement stage stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply pin), the floorplan and scan check with its planted faults, and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it with an empty HOME.

## Sign-off

```
make signoff
```

This rebuilds every stage whose inputs changed, to `build/quagga_tdc/9_final.odb` and `9_final.gds`, then runs the whole `signoff run signoff/quagga_tdc.toml` and the project's own checks, which cover what the command does not measure:

| Check | Target | Script |
| --- | --- | --- |
| scan shift through every chain, flush and a pattern, on the final netlist | all eight chains | `make scan-shift` (scripts/scan_shift.sh) |
| no control output unknown after reset (Icarus, four-state) | none | `make xcheck` (scripts/reset_xcheck.sh) |
| clock insertion delay and skew, every clock, every corner, both modes | 2.7 ns, 0.6 ns | `make measure` (scripts/measure_clocks.tcl) |
| scheduled clock pins against the skew schedule, slow and fast | within 150 ps | `make measure` (scripts/measure_schedule.tcl) |
| hold-buffer area as a share of standard-cell area | under 8% | `make measure` (scripts/measure_hold_buffers.tcl) |
| utilization, keep-outs, pin sides and order, macro orientation, chains, routing layers, hit input registers | the floorplan's | `make check-floorplan` (scripts/check_floorplan.tcl) |
| hand-off views written from the final database, read back, and the Liberty models' port timing against flat timing | within 50 ps | `make handoff`, `make handoff-check` (flow/handoff.mk) |

Each of these was seen to fail on a planted fault: `make scan-shift-faults`, `make xcheck-faults`, `make measure-faults`, `make check-floorplan-faults`, `make check-lane-faults`, `make handoff-check-faults`. The sign-off command also writes its main figures into runs/signoff.csv (`--record`). The bound assertions, which sign-off's bench may not hold, run in `make assertion-checks`, and `make assertion-check-faults` shows each catching its mutant. The clock measurements read the finishing stage's own extraction at nominal capacitance for every corner.

## Layout of the repository

| Path | Contents |
| --- | --- |
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench (`quagga_tdc_tb`) and the assertion modules bound into the units |
| model/ | reference model and its self-test |
| constraints/ | SDC for `func` and `shift` |
| flow/ | synthesis configuration, the OpenROAD stages and the skew schedule |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, feed points, pending list |
| runs/ | run table, records and pictures |
| tests/cases/ | test inputs written by the project |

The stages, each saving its database in `build/quagga_tdc/`, are `make synth`, `floorplan`, `scan` (scan replacement and power grid), `place`, `cts` (scan stitching, clock trees, skew schedule, repair), `groute`, `route`, `eco` (a clock ECO that brings the scheduled pins to their plan on the routed clock nets, then two rounds of repair with extracted parasitics), `finish` (fill, final database, DEF, netlist, parasitics, GDS and picture). A stage reruns when the content of its inputs changes. `make synth EDGE_FIFO_DEPTH=N` builds a trial synthesis into its own folder. `make power-sources` writes the IR feed points from the final database.
