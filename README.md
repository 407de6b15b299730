# Quagga-TDC

Quagga-TDC is the time-to-digital readout core of a 32-channel muon chamber front-end chip. It timestamps the leading and trailing strobes of 32 drift tubes in 260 ps bins, pairs them into hit words, keeps each group of eight channels in its own L1 buffer (a two-port 512x32 SRAM), selects the hits in a window around each level-1 accept or passes every hit in triggerless mode, frames them and sends the frames to the serializer as 16-bit halves through a derandomizer of two more SRAMs. It is built flat in IHP SG13G2 at 120.24 MHz (clk_core), with clk_bx at 40.08 MHz, clk_ro at 80.16 MHz and pclk at 20 MHz, in two modes (`func` and `shift`).

![Final layout](runs/images/final_8b6310f.png)

The picture is the delivered layout of release 1.4, the crossing ECO's final database in the build of 8b6310f: three macro columns (L1 banks 0 and 1, 2 and 3, derandomizer) with 300 um channels between the macro rows that hold each column's matchers and port logic, the clock lanes in the two column gaps, capture and pairing in the south band, trigger and APB in the north band, and the cells in green. runs/images/clock_tree_8b6310f.png shows the routed clk_core tree of that build over the floorplan, and runs/images/crossing_cells_8b6310f.png the crossing ECO's 13 delay cells (red) beside their clk_core registers (blue). The pictures of the earlier releases (final_e075c21.png, clock_tree_e075c21.png and crossing_cells_e075c21.png of release 1.3, final_6075b0a.png and clock_tree_6bdd386.png of releases 1.1 to 1.2.1, final_51f9159.png, and final.png and clock_tree_final.png of release 1.0) stay in runs/images beside them.

## Status

Release 1.4 is signed off. One `make signoff` on a clean clone of 8b6310f, with an empty build folder, built the flow's layout and the crossing ECO on its final database and ran the whole sign-off command on both configurations: `signoff/quagga_tdc.toml` (the flow's layout) and `signoff/quagga_tdc_eco.toml` (the crossing ECO) each ended **SIGNOFF PASS**, the power and die-area goals included. Every project check, the crossing measurement and the hand-off check then passed on the ECO's final database (runs/release_1_4.rst). `signoff/pending` is empty. The code mends five faults of release 1.3 (runs/faults_1_3.rst): an aged accept retires against its own offset, the APB copies are four-phase and presetn leaves the counters readable, the crossing exceptions end only at the synchronizer first stages and at the registers of the two qualified words, and the clock figures are measured on sign-off's extraction of each corner. The layout keeps release 1.3's frozen outline, and a closing routed repair round (f7dce25) brings three scheduled registers back to their plan, sizes up four SRAM address drivers and two cells on the last setup path, and gives one SRAM address input a nearer antenna diode. The builds of a7c1ab4 and 0f6b082 before it failed sign-off on setup, SRAM pin slew and, in the first, the die area.

Release 1.3 was signed off by one `make signoff` on a clean clone of e075c21, with an empty build folder, which built the flow's layout and the crossing ECO on its final database, and ran the whole sign-off command on both configurations: `signoff/quagga_tdc.toml` (the flow's layout) and `signoff/quagga_tdc_eco.toml` (the crossing ECO, with [frozen] against the flow's layout) each ended **SIGNOFF PASS**, the goal of at most 33.5 mW of workload power included. Every project check, the crossing measurement and the hand-off check then passed on the ECO's final database (runs/release_1_3.rst). `signoff/pending` is empty. The commits after e075c21 add only records, documents and the breakdown script's level names.

Release 1.3 is a new layout with release 1.2.1's RTL, constraints, outline, floorplan, pins and testbench. Its clock trees were rebuilt for power: sg13g2_buf_4 leaf clusters under sg13g2_buf_8 levels with no dummy loads in place of sg13g2_buf_16 throughout, each clock gate padded behind its output so that its padding switches only while the gate is open, and lighter region drivers and SRAM branches. The workload power at typical fell from 37.31 to 26.27 mW, the clock network from 20.14 to 9.25 mW (runs/clock_power.rst). A fourth routed repair round sizes up the clock buffers of slow clock pins and delays the clock of 32 registers with little setup slack. The crossing ECO of release 1.2 runs on the new layout and adds 17 delay cells at 16 registers.

Release 1.2.1 is release 1.2's layout: it added to the specification the hit rate that an L1 bank sustains while it is searched again and again, and what a reset released next to the other reset's assertion does, with the rate and reset_release runs. Release 1.2 widened the window between the clk_bx and clk_core pins to 0.25 ns with the crossing ECO on release 1.1's layout.

Releases are named by the commit of their code, that is the commit that `make signoff` was run on, and the commit that records the run. A clone carries no tags. Each release is rebuilt by `make signoff` on a clean clone of its own code commit, with an empty build folder; that commit's README, configurations and runs/signoff.csv describe it. The commits of releases 1.0 to 1.2.1 build the clock trees of sg13g2_buf_16 and three repair rounds that release 1.3 replaced.

| Release | Code | Record | Sign-off | Run record |
| --- | --- | --- | --- | --- |
| 1.0 | 0f6a7a5 | 053abd9 | not signed off (setup -0.262 ns, 10 clock pins and 24 SRAM pins over their limits) | runs/release_1_0.rst |
| 1.1 | 6bdd386 | 9729736, 98063dd | SIGNOFF PASS | runs/release_1_1.rst |
| 1.2 | 6075b0a | d883703 | SIGNOFF PASS, both configurations | runs/release_1_2.rst, runs/crossing_eco.rst |
| 1.2.1 | 685d864 | cd089d6 | SIGNOFF PASS, both configurations | runs/release_1_2_1.rst |
| 1.3 | e075c21 | d14fe11 | SIGNOFF PASS, both configurations, power goal included | runs/release_1_3.rst, runs/clock_power.rst |
| 1.4 | 8b6310f (after the builds of a7c1ab4 and 0f6b082) | the commit that adds this row | SIGNOFF PASS, both configurations, power and die-area goals included | runs/release_1_4.rst, runs/faults_1_3.rst |

Builds between the releases are recorded in runs/ as well. The build of d90418c continued on fddf95a ended SIGNOFF PASS over two invocations in one folder, and the build of 51f9159 ended SIGNOFF FAIL (setup -0.058 ns at slow, unused pending rows, four antenna diodes across a clock lane edge; runs/channel_height.rst). The build of 43f4c4f, the first with the new clock trees, ended SIGNOFF FAIL at 26.111 mW (setup -0.141 ns at slow on 14 endpoints, 163 ps at two clock pins, and the record of release 1.2.1's figures; runs/clock_power.rst).

Every figure in the table is from the release 1.4 build, that is the `make signoff` run of 8b6310f, on the ECO configuration and the ECO's final database, apart from the trial synthesis row. The clock figures are measured on sign-off's extraction of each corner.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Workload power at typical | at most 33.5 mW (10% below release 1.2.1's 37.31 mW) | 26.44 mW (clock network 9.17 mW) | sign-off power and goals, 8b6310f; runs/release_1_4.rst |
| Readout rate, sustained workload | at least 40.08 M words/s | 40.08 | sign-off bench, 8b6310f |
| Trigger latency at the ports, less readout latency | at most 10 clk_core cycles | 8 | sign-off bench, 8b6310f |
| Testbench runs | all pass | all 12, on RTL and on the synthesized and final netlists | sign-off bench and gatesim, 8b6310f |
| L1 bank at half a hit per cycle, searched just inside and just outside the sustainable rate | no hit lost inside; outside, drops counted and flagged, nothing else lost | inside: 36 searches, 0 dropped; outside: 66 searches, 38 dropped and counted in HITS_DROPPED, bit 16 set | rate run, sign-off bench, 8b6310f |
| One reset released as the other is asserted, gap 0 to 13.8 ns, both orders | not seen at the ports; each kind of one-sided release made | 94 pairs pass; 21 taken by clk_core alone and 5 by clk_ro alone, equal to the synchronizers' own count | reset_release run, sign-off bench and make assertion-checks, 8b6310f |
| Line and branch coverage | 90% each | 100%, 97.5% | sign-off coverage, 8b6310f |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% (survivors 1, 13 and 99 caught by the bound assertions of `make assertion-checks`) | sign-off mutants, 8b6310f; runs/mutants_first.rst |
| Planned size | about 30,000 cells | 31,118 logic cells at depth 4 (37,919 synthesized) | runs/trial_synthesis.rst, ec0dd1e; sign-off size (31,424 logic cells, 38,194 synthesized), 8b6310f |
| Die and starting utilization | formula of the plan, 53% | 2,537.76 x 1,160.46 um (2,944,969 um2, goal at most 2,945,000), 53.1% | sign-off placement and goals, make check-floorplan, 8b6310f |
| Final utilization | | 62.7% (905,598 um2 of cells) | sign-off placement, 8b6310f |
| Setup, slow, func and shift | met | +0.118 ns func, +15.397 ns shift | sign-off slack, 8b6310f |
| Setup, typical and fast | met | +2.890 and +3.282 ns func | sign-off slack, 8b6310f |
| Hold, slow, typical and fast, both modes | met | +0.156, +0.090, +0.041 ns | sign-off slack, 8b6310f |
| Recovery and removal | met | recovery +2.218 ns, removal +0.302 ns at worst | sign-off slack, 8b6310f |
| Insertion delay of every clock | at most 2.7 ns | clk_core 2.178, clk_bx 1.855, clk_ro 1.486, pclk 1.233 ns at slow | make measure, 8b6310f |
| Skew within each domain | at most 0.6 ns | clk_core 0.486, clk_bx 0.095, clk_ro 0.016, pclk 0.131 ns at slow | make measure, 8b6310f |
| Scheduled pins against the skew schedule | within 150 ps | all within it (SRAM pins -0.953 to -1.061 ns at slow against -0.95, matcher registers -0.046 to +0.094 ns against 0) | make measure, 8b6310f |
| Clock pin slew | at most 150 ps | 112.9 ps at typical | sign-off clocks, 8b6310f |
| SRAM pin slew and load | 0.595 ns, 64 fF at slow | 0.437 ns, 43.36 fF at worst | sign-off electrical, 8b6310f |
| Hold buffers | under 8% of standard-cell area | 0.95% (527 buffers, 13 of them the crossing ECO's delay cells) | make measure, 8b6310f |
| Hit-bus input registers within 150 um of their pins | all 384 | all, at most 32.1 um | make check-floorplan, 8b6310f |
| Floorplan rules | all | all | make check-floorplan, 8b6310f |
| Scan shift through every chain | all eight | 8 of 8 (3 x 1,647, 2 x 1,648, 17, 85, 244 flops) | make scan-shift, 8b6310f |
| Control outputs known after reset | all | all | make xcheck, 8b6310f |
| Static IR drop per rail | at most 2.5% | 0.042% VSS, 0.040% VDD | sign-off ir, 8b6310f |
| DRC and LVS | clean | 0 violations, clean | sign-off drc and lvs, 8b6310f |
| Antenna | none | none (the stricter deck: none either) | sign-off antenna and make antenna-strict, 8b6310f |
| Hand-off views against flat timing | within 50 ps | 3,000 port checks, largest departure 43 ps (trg_bcr setup at slow; cause not investigated) | make handoff-check, 8b6310f |
| Window between the clk_bx and clk_core pins: hold and setup slack of every clk_bx to clk_core register path | at least 0.250 ns at slow, typical and fast | hold 0.945, 0.556, 0.347 ns (bunch[5] to acc_bunch[5] at slow, bunch[3] to acc_bunch[3] at typical and fast); setup 2.536, 4.707, 5.917 ns (message_toggle to event_count[15]) | make measure-crossing, 8b6310f |

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off and judges everything that the project builds. The flow also uses OpenROAD-flow-scripts (`$FLOW_HOME`, for synthesis only), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`). The reference model needs only Python 3.

## Test command

```
make ci
```

This runs the reference model's self-test, the four-state reset check and its planted fault, the reset check of the APB copies and its planted fault (`make copy-check`, `make copy-check-faults`), the testbench with the assertions and the one-sided release cover bound into matcher, derandomizer and l1_buffer (`make assertion-checks`), the bound assertions and the rate and reset_release runs on their planted faults (`make assertion-check-faults`, `make bench-faults`), the stricter antenna check on its planted fault, `signoff run signoff/quagga_tdc.toml --only lock,design,bench,coverage,mutants`, the ECO's configuration against the lock (`signoff run signoff/quagga_tdc_eco.toml --only lock,design`), the flow through detailed placement (whose global-placement stage stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply pin), the floorplan and scan check with its planted faults, and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it with an empty HOME.

## Sign-off

```
make signoff
```

This rebuilds every stage whose inputs changed: the flow's layout to `build/quagga_tdc/9_final.odb` and `9_final.gds`, then the crossing ECO on that database (`make eco-finish`, eco/crossing.mk) to `build/quagga_tdc_eco/9_final.odb` and `9_final.gds`, which is the released layout. It runs the whole sign-off command on both configurations, `signoff/quagga_tdc.toml` (the flow's layout, held to its row of runs/signoff.csv) and `signoff/quagga_tdc_eco.toml` (the crossing ECO, the same limits with a [frozen] table against the flow's layout), and the project's own checks on the ECO's final database, which cover what the command does not measure:

| Check | Target | Script |
| --- | --- | --- |
| scan shift through every chain, flush and a pattern, on the final netlist | all eight chains | `make scan-shift` (scripts/scan_shift.sh) |
| no control output unknown after reset (Icarus, four-state) | none | `make xcheck` (scripts/reset_xcheck.sh) |
| APB copies with presetn or rst_core_n asserted within 0.5 ns of a copy edge and a mixed word injected into each reset-free word register (Icarus) | no mixed word reaches the other clock | `make copy-check` (scripts/copy_check.sh) |
| reference model's self-test, including the bank envelope and the one-sided release sweep | all pass | `make model-check` (model/test_model.py) |
| assertions bound into matcher, derandomizer and l1_buffer on every run of the testbench, and the one-sided releases of the reset_release run counted by the synchronizers against the bench's own count | all pass, counts equal and not zero | `make assertion-checks` (scripts/assertion_checks.sh) |
| clock insertion delay and skew, every clock, every corner, both modes, on sign-off's extraction of each corner | 2.7 ns, 0.6 ns | `make measure` (scripts/measure_clocks.tcl) |
| scheduled clock pins against the skew schedule, slow and fast, on sign-off's extraction of each corner | within 150 ps | `make measure` (scripts/measure_schedule.tcl) |
| hold-buffer area as a share of standard-cell area | under 8% | `make measure` (scripts/measure_hold_buffers.tcl) |
| utilization, keep-outs, pin sides and order, macro orientation, chains, routing layers, hit input registers | the floorplan's | `make check-floorplan` (scripts/check_floorplan.tcl) |
| antenna ratios of the final GDS with a diode counted only where the metal judged, or a lower one, joins it to the gate (a run-time copy of the kit's deck; sign-off runs the kit's own) | no violation | `make antenna-strict` (scripts/antenna_strict.py) |
| hand-off views written from the final database, read back, and the Liberty models' port timing against flat timing | within 50 ps | `make handoff`, `make handoff-check` (flow/handoff.mk) |
| slack of every clk_bx to clk_core register path, hold and setup, slow, typical and fast, one corner a session on sign-off's extraction | 0.25 ns | `make measure-crossing` (scripts/measure_crossing.tcl) |

Each of these but the model's self-test was seen to fail on a planted fault: `make assertion-check-faults`, `make scan-shift-faults`, `make xcheck-faults`, `make copy-check-faults`, `make measure-faults`, `make check-floorplan-faults`, `make check-lane-faults`, `make antenna-strict-faults`, `make handoff-check-faults`, `make measure-crossing-faults`. The self-test's envelope check was seen to fail on a copy of the model whose search took three cycles less (runs/release_1_2_1.rst). `make signoff` also runs `make bench-faults`, in which the rate run must fail on a bank that retires nothing during a search and the reset_release run on a clk_core side that stays out of its hold after a release that it alone took, and `make crossing-window-faults`, in which the crossing measurement must fail on the flow's layout before the ECO at fast. The third case of `make bench-faults` patches a copy of the testbench instead of the RTL, so that every gap of the reset_release sweep is 0, and that run must fail with `the sweep made no release that only one side took`. The checks and the hand-off read `build/quagga_tdc_eco` by default; `FINAL=build/quagga_tdc SIGNOFF_NAME=quagga_tdc` points them at the flow's layout. `make power-breakdown` sums the sign-off power run's figure for every instance by group and by clock-network level into reports/power_breakdown.txt, and with `POWER_DB=` and `POWER_PARASITICS=placement` or `global_route` estimates a clock-tree or globally routed database with the same workload activity. The sign-off command also writes its main figures into runs/signoff.csv (`--record`). The bound assertions, which sign-off's bench may not hold, run in `make assertion-checks`, and `make assertion-check-faults` shows each catching its mutant. The clock measurements read sign-off's extraction of each corner of the configuration that they measure, so `make signoff` runs `make measure` after that configuration's sign-off run, and `make measure` fails on a missing extraction or one older than the database. `make check-constraint-faults` plants six paths between asynchronous clocks outside the crossing table and requires each to be timed.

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
| eco/ | the crossing ECO: its script, make rules and close-up picture |
| signoff/ | sign-off configurations of the flow's layout and of the crossing ECO, locked limits, feed points, pending list |
| runs/ | run table, records and pictures |
| tests/cases/ | test inputs written by the project |

The stages, each saving its database in `build/quagga_tdc/`, are `make synth`, `floorplan` (the frozen outline), `scan` (scan replacement and power grid), `place` (the hit input registers and the SRAM port registers fixed beside their pins, then global and detailed placement), `cts` (scan stitching, clock trees, skew schedule, repair), `groute`, `route`, `eco` (a clock ECO that brings the scheduled pins to their plan on the routed clock nets on the extraction scaled as sign-off reads the slow and fast corners, three rounds of repair with extracted parasitics, and a fourth that repairs the electrical limits, sizes up clock buffers with slow clock pins, delays the clock of the registers and clock gates with the least setup slack and then repairs hold, and a closing round of local edits that brings scheduled registers more than 0.1 ns off their plan back toward it, sizes up the drivers of SRAM inputs over 0.45 ns of slew at slow, mends setup by cell sizes alone and gives a nearer diode to SRAM inputs whose metal before their diode joins nears the antenna ratio), `finish` (fill, final database, DEF, netlist, parasitics, GDS and picture). The crossing ECO then works in `build/quagga_tdc_eco/`: `make eco-crossing` adds the delay cells to the flow's final database and routes their nets, and `make eco-finish` runs the same finishing steps on it and draws the delay cells beside their registers (`make crossing-image`). A stage reruns when the content of its inputs changes. `make synth EDGE_FIFO_DEPTH=N` builds a trial synthesis into its own folder. `make power-sources` writes the IR feed points from the final database. `make measure-crossing` writes the slack of the clk_bx to clk_core register paths at each corner, one corner a session on sign-off's extraction, into reports/measure_crossing.txt of the final database's folder, and fails on any slack under the 0.25 ns window that the integration notes allow between the two clock pins.
