# Quagga-TDC

Quagga-TDC is the time-to-digital readout core of a 32-channel muon chamber front-end chip. It timestamps the leading and trailing strobes of 32 drift tubes in 260 ps bins, pairs them into hit words, keeps each group of eight channels in its own L1 buffer (a two-port 512x32 SRAM), selects the hits in a window around each level-1 accept or passes every hit in triggerless mode, frames them and sends the frames to the serializer as 16-bit halves through a derandomizer of two more SRAMs. It is built flat in IHP SG13G2 at 120.24 MHz (clk_core), with clk_bx at 40.08 MHz, clk_ro at 80.16 MHz and pclk at 20 MHz, in two modes (`func` and `shift`).

![Final layout](runs/images/final_51f9159.png)

The picture is the final layout of the build of 51f9159, the last whole sign-off run: three macro columns (L1 banks 0 and 1, 2 and 3, derandomizer) with 300 um channels between the macro rows that hold each column's matchers and port logic, the clock lanes in the two column gaps, capture and pairing in the south band, trigger and APB in the north band, and the cells in green. runs/images/clock_tree_51f9159.png shows the routed clk_core tree of the same database over the floorplan. runs/images/final.png and clock_tree_final.png are those of release 1.0.

## Status

The design is **not signed off**. The last whole `signoff run` is that of the build of 51f9159 (a clean clone, an empty build folder, `make signoff`; runs/channel_height.rst). It ended SIGNOFF FAIL: 26 checks pass, setup stays open at -0.058 ns at slow on 2 endpoints (matcher 0 to the derandomizer's write port), and the clocks and electrical checks failed only because their pending rows no longer had anything to cover (every clock pin and SRAM pin met its limit). Of the project's checks on that build, the floorplan check failed on four antenna diodes placed across the edge of a clock lane; the reset check, scan shift, clock, schedule and hold-buffer measurements, the stricter antenna check and the hand-off check passed.

Since then d90418c runs the routed repair in three rounds, moves such diodes out of the lanes and empties the pending list, and fddf95a counts fanout in the repair stage without the OpenSTA call that stopped the third round of the d90418c build (signal 11). The d90418c build met setup (0.000 ns) and hold (+0.051 ns) after its second round on the flow's own extraction, before that stop. No whole sign-off run of fddf95a has completed, so `signoff/pending` is empty and no figure in the table below comes from it.

Release 1.0, tagged `v1.0` on 053abd9, is the layout built from 0f6a7a5 (runs/release_1_0.rst), delivered with its hand-off views and not signed off (setup -0.262 ns, 10 clock pins and 24 SRAM pins over their limits).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Readout rate, sustained workload | at least 40.08 M words/s | 40.08 | sign-off bench, 51f9159 |
| Trigger latency at the ports, less readout latency | at most 10 clk_core cycles | 8 | sign-off bench, 51f9159 |
| Testbench runs | all pass | all, on RTL and on the final netlist | sign-off bench and gatesim, 51f9159 |
| Line and branch coverage | 90% each | 100%, 97.5% | sign-off coverage, 51f9159 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% (survivors 1, 13 and 99 caught by the bound assertions of `make assertion-checks`) | sign-off mutants, 51f9159; runs/mutants_first.rst |
| Planned size | about 30,000 cells | 31,118 logic cells at depth 4 (37,919 synthesized) | runs/trial_synthesis.rst, ec0dd1e; sign-off size, 51f9159 |
| Die and starting utilization | formula of the plan, 53% | 2,537.76 x 1,160.46 um (2,944,969 um2, goal at most 2,945,000), 53.0% | sign-off placement and goals, 51f9159 |
| Final utilization | | 64.4% (954,527 um2 of cells) | sign-off placement, 51f9159 |
| Setup, slow, func and shift | met | -0.058 ns func (2 endpoints), +16.715 ns shift | sign-off slack, 51f9159 |
| Setup, typical and fast | met | +2.739 and +3.171 ns func | sign-off slack, 51f9159 |
| Hold, slow, typical and fast, both modes | met | +0.167, +0.117, +0.051 ns | sign-off slack, 51f9159 |
| Recovery and removal | met | +2.420 ns, +0.300 ns at worst | sign-off slack, 51f9159 |
| Insertion delay of every clock | at most 2.7 ns | clk_core 2.234, clk_bx 2.157, clk_ro 1.273, pclk 1.139 ns at slow | make measure, 51f9159 |
| Skew within each domain | at most 0.6 ns | clk_core 0.343, clk_bx 0.005, clk_ro 0.038, pclk 0.083 ns at slow | make measure, 51f9159 |
| Scheduled pins against the skew schedule | within 150 ps | all within it (SRAM pins -0.883 to -1.023 ns at slow against -0.95) | make measure, 51f9159 |
| Clock pin slew | at most 150 ps | 125.8 ps at typical | sign-off clocks, 51f9159 |
| SRAM pin slew and load | 0.595 ns, 64 fF at slow | 0.545 ns, 50.0 fF at worst | sign-off electrical, 51f9159 |
| Hold buffers | under 8% of standard-cell area | 0.97% (569 buffers) | make measure, 51f9159 |
| Hit-bus input registers within 150 um of their pins | all 384 | all, at most 32.1 um | make check-floorplan, 51f9159 |
| Floorplan rules | all | 4 antenna diodes across the edge of a clock lane | make check-floorplan, 51f9159 |
| Scan shift through every chain | all eight | 8 of 8 (5 x 1,647, 17, 85, 240 flops) | make scan-shift, 51f9159 |
| Control outputs known after reset | all | all | make xcheck, 51f9159 |
| Static IR drop per rail | at most 2.5% | 0.045% VSS, 0.049% VDD | sign-off ir, 51f9159 |
| Power, workload at typical | | 37.31 mW | sign-off power, 51f9159 |
| DRC and LVS | clean | 0 violations, clean | sign-off drc and lvs, 51f9159 |
| Antenna | none | none; none with the stricter deck either | sign-off antenna and make antenna-strict, 51f9159 |
| Hand-off views against flat timing | within 50 ps | 3,000 port checks, largest departure 4 ps | make handoff-check, 51f9159 |

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off and judges everything that the project builds. The flow also uses OpenROAD-flow-scripts (`$FLOW_HOME`, for synthesis only), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`). The reference model needs only Python 3.

## Test command

```
make ci
```

This runs the reference model's self-test, the four-state reset check and its planted fault, the testbench with the assertions bound into matcher, derandomizer and l1_buffer (`make assertion-checks`), the stricter antenna check on its planted fault, `signoff run signoff/quagga_tdc.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement (whose global-placement stage stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply pin), the floorplan and scan check with its planted faults, and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it with an empty HOME.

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
| antenna ratios of the final GDS with a diode counted only where the metal judged, or a lower one, joins it to the gate (a run-time copy of the kit's deck; sign-off runs the kit's own) | no violation | `make antenna-strict` (scripts/antenna_strict.py) |
| hand-off views written from the final database, read back, and the Liberty models' port timing against flat timing | within 50 ps | `make handoff`, `make handoff-check` (flow/handoff.mk) |

Each of these was seen to fail on a planted fault: `make scan-shift-faults`, `make xcheck-faults`, `make measure-faults`, `make check-floorplan-faults`, `make check-lane-faults`, `make antenna-strict-faults`, `make handoff-check-faults`. The sign-off command also writes its main figures into runs/signoff.csv (`--record`). The bound assertions, which sign-off's bench may not hold, run in `make assertion-checks`, and `make assertion-check-faults` shows each catching its mutant. The clock measurements read the finishing stage's own extraction at nominal capacitance for every corner.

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

The stages, each saving its database in `build/quagga_tdc/`, are `make synth`, `floorplan`, `scan` (scan replacement and power grid), `place` (the hit input registers and the SRAM port registers fixed beside their pins, then global and detailed placement), `cts` (scan stitching, clock trees, skew schedule, repair), `groute`, `route`, `eco` (a clock ECO that brings the scheduled pins to their plan on the routed clock nets, then three rounds of repair with extracted parasitics), `finish` (fill, final database, DEF, netlist, parasitics, GDS and picture). A stage reruns when the content of its inputs changes. `make synth EDGE_FIFO_DEPTH=N` builds a trial synthesis into its own folder. `make power-sources` writes the IR feed points from the final database.
