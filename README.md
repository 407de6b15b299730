# Quagga-TDC

Quagga-TDC is the time-to-digital readout core of a 32-channel muon chamber front-end chip. It timestamps the leading and trailing strobes of 32 drift tubes in 260 ps bins, pairs them into hit words, keeps each group of eight channels in its own L1 buffer (a two-port 512x32 SRAM), selects the hits in a window around each level-1 accept or passes every hit in triggerless mode, frames them and sends the frames to the serializer as 16-bit halves through a derandomizer of two more SRAMs. It is built flat in IHP SG13G2 at 120.24 MHz (clk_core), with clk_bx at 40.08 MHz, clk_ro at 80.16 MHz and pclk at 20 MHz, in two modes (`func` and `shift`).

![Final layout](runs/images/final.png)

The picture is the final layout of commit b18747b: three macro columns (L1 banks 0 and 1, 2 and 3, derandomizer), capture and pairing in the south band, trigger and APB in the north band, fill in green.

## Status

The design is **not signed off**. The RTL is frozen (see the specification, RTL freeze). The whole flow runs from a clean checkout to GDS, and the last whole `signoff run` (commit b18747b) ended SIGNOFF OPEN: 25 checks pass and four stay open. These pass: bench, coverage, mutants, gate simulation, equivalence, RTL match, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics and the constraint checks. Still open, each with its figure in `signoff/pending`:

- slack: setup -0.244 ns at slow on 12 matcher paths; hold -0.088 ns at fast (385 endpoints) and -0.040 ns at typical (102), nearly all hit inputs, because the routed-design repair reads its constraints before its parasitics and so takes its port budgets from another reference register than sign-off does;
- clocks: 23 clk_core port registers more than 0.5 ns from the clock's mean at slow (worst 0.714 ns), and one clock pin at 210 ps slew at typical;
- electrical: 17 SRAM input pins over their 0.595 ns slew limit at slow and 3 SRAM outputs over 64 fF;
- antenna: one net after the repair's single antenna round;
- the project's clock scripts: clk_core insertion delay 2.947 ns and skew 1.041 ns at slow, and 690 scheduled pins outside the skew schedule's tolerance. Clock routes to the leaves between and beside the macros detour around them, which the tree's placement estimates do not see.

runs/route_first.rst gives the causes and the next steps, and runs/runs.csv every run.

Since then the clock-tree stage builds clk_core from the floorplan (a trunk through clock lanes in the column gaps, regional leaf trees, every driver and clock gate balanced; runs/clock_distribution.rst). On the routed design of 8b9da0f after one repair round the project's clock script passes (clk_core 2.002 ns insertion, 0.424 ns skew at slow) and 30 read-data registers miss the schedule by up to 10 ps. That run stopped in the second repair round (DRT-0206), so it has no final database and no sign-off run, and the table below still gives b18747b.

The block is flat, so flat timing across a hierarchy does not apply.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Readout rate, sustained workload | at least 40.08 M words/s | 40.08 | sign-off bench, b18747b |
| Trigger latency at the ports, less readout latency | at most 10 clk_core cycles | 8 | sign-off bench, b18747b |
| Testbench runs | all pass | 12 of 12, on RTL and on the final netlist | sign-off bench and gatesim, b18747b |
| Line and branch coverage | 90% each | 100%, 97.5% | sign-off coverage, b18747b |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | sign-off mutants, b18747b; runs/mutants_first.rst |
| Planned size | about 30,000 cells | 31,118 logic cells at depth 4 (37,919 synthesized) | runs/trial_synthesis.rst, ec0dd1e; sign-off size |
| Die and starting utilization | formula of the plan, 53% | 2,537.76 x 1,160.46 um, 53.0% | floorplan report, b18747b |
| Final utilization | | 65.5% (984,974 um2 of cells) | sign-off placement, b18747b |
| Setup, slow, func and shift | met | -0.244 ns func, +15.373 ns shift | sign-off slack, b18747b |
| Setup, typical and fast | met | +2.946 and +3.394 ns func | sign-off slack, b18747b |
| Hold, slow, typical and fast, both modes | met | +0.079, -0.040, -0.088 ns | sign-off slack, b18747b |
| Recovery and removal | met | +1.693 ns, +0.243 ns at worst | sign-off slack, b18747b |
| Insertion delay of every clock | at most 2.7 ns | clk_core 2.947, clk_bx 1.819, clk_ro 1.329, pclk 1.060 ns at slow | make measure, b18747b |
| Skew within each domain | at most 0.6 ns | clk_core 1.041, clk_bx 0.011, clk_ro 0.030, pclk 0.179 ns at slow | make measure, b18747b |
| Scheduled pins against the skew schedule | within 150 ps | 690 misses (SRAM pins up to 0.52 ns early at slow, matcher registers up to 0.50 ns late) | make measure, b18747b |
| Hold buffers | under 8% of standard-cell area | 4.95% | make measure, b18747b |
| Hit-bus input registers within 150 um of their pins | all 384 | 384 (worst 146.5 um) | make check-floorplan, b18747b |
| Scan shift through every chain | all eight | 8 of 8 (5 x 1,647, 17, 85, 240 flops) | make scan-shift, b18747b |
| Control outputs known after reset | all | all | make xcheck, b18747b |
| Static IR drop per rail | at most 2.5% | 0.125% VSS, 0.097% VDD | sign-off ir, b18747b |
| Power, workload at typical | | 34.42 mW | sign-off power, b18747b |
| DRC and LVS | clean | 0 violations, clean | sign-off drc and lvs, b18747b |
| Antenna | none | 1 net | sign-off antenna, b18747b |

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off and judges everything that the project builds. The flow also uses OpenROAD-flow-scripts (`$FLOW_HOME`, for synthesis only), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`). The reference model needs only Python 3.

## Test command

```
make ci
```

This runs the reference model's self-test, the four-state reset check and its planted fault, `signoff run signoff/quagga_tdc.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement (whose global-placement stage stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply pin), the floorplan and scan check with its planted faults, and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it with an empty HOME.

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

Each of these was seen to fail on a planted fault: `make scan-shift-faults`, `make xcheck-faults`, `make measure-faults`, `make check-floorplan-faults`. The clock measurements read the finishing stage's own extraction at nominal capacitance for every corner.

## Layout of the repository

| Path | Contents |
| --- | --- |
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench (`quagga_tdc_tb`) |
| model/ | reference model and its self-test |
| constraints/ | SDC for `func` and `shift` |
| flow/ | synthesis configuration, the OpenROAD stages and the skew schedule |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, feed points, pending list |
| runs/ | run table, records and pictures |
| tests/cases/ | test inputs written by the project |

The stages, each saving its database in `build/quagga_tdc/`, are `make synth`, `floorplan`, `scan` (scan replacement and power grid), `place`, `cts` (scan stitching, clock trees, skew schedule, repair), `groute`, `route`, `eco` (two rounds of repair on the routed design with extracted parasitics), `finish` (fill, final database, DEF, netlist, parasitics, GDS and picture). A stage reruns when the content of its inputs changes. `make synth EDGE_FIFO_DEPTH=N` builds a trial synthesis into its own folder. `make power-sources` writes the IR feed points from the final database.
