# Quagga-TDC

Quagga-TDC is the time-to-digital readout core of a 32-channel muon chamber front-end chip. It timestamps the leading and trailing strobes of 32 drift tubes in 260 ps bins, pairs them into hit words, keeps each group of eight channels in its own L1 buffer (a two-port 512x32 SRAM), selects the hits in a window around each level-1 accept or passes every hit in triggerless mode, frames them and sends the frames to the serializer as 16-bit halves through a derandomizer of two more SRAMs. It is built flat in IHP SG13G2 at 120.24 MHz (clk_core), with clk_bx at 40.08 MHz, clk_ro at 80.16 MHz and pclk at 20 MHz, in two modes (`func` and `shift`).

![Placed design, depth 4](runs/images/place_depth4.png)

The picture is the detailed placement of commit 936f6e6: three macro columns (L1 banks 0 and 1, 2 and 3, derandomizer), capture and pairing in the south band, trigger and APB in the north band.

## Status

The design is not signed off. The RTL, the testbench and the flow through detailed placement are in place, and the function checks of `signoff` pass. Clock trees, routing, GDS and a whole sign-off run are still open.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Readout rate, sustained workload | at least 40.08 M words/s | 40.08 | bench `test=workload`, ec0dd1e |
| Trigger latency at the ports, less readout latency | at most 10 clk_core cycles | 7 | bench `test=workload`, ec0dd1e |
| Testbench runs | all pass | 12 of 12 | `signoff --only bench`, ec0dd1e |
| Line and branch coverage | 90% each | 100%, 97.5% | `signoff --only coverage`, ec0dd1e |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 90% | `signoff --only mutants`, 77f7955 |
| Planned size | about 30,000 cells | 31,118 logic cells at depth 4 (37,845 with buffers) | runs/trial_synthesis.rst, ec0dd1e |
| Starting utilization | 53% | 53.0% (core 2,518.56 x 1,145.34 um) | runs/place_first.rst, bc7f5c0 |
| Placed clk_core slack, slow corner, ideal clocks | no worse than -0.42 ns | +0.082 ns | runs/place_port_registers.rst, 936f6e6 |
| Hit-bus input registers within 150 um of their pins | all 384 | 384 (worst 32.1 um) | runs/place_port_registers.rst, 936f6e6 |
| Setup at slow with OCV, hold at slow and fast, both modes | met | not yet run | |
| Insertion delay of every clock | at most 2.7 ns | not yet run | |
| Skew within each domain | at most 0.6 ns | not yet run | |
| Scheduled pins against the skew schedule | within 150 ps | not yet run | |
| Hold buffers | under 8% of standard-cell area | not yet run | |
| Static IR drop per rail | at most 2.5% | not yet run | |
| DRC and LVS | clean | not yet run | |

Open items, failing testbench runs among them (none at present), are listed in `signoff/pending`; `signoff` accepts one list. Surviving mutants are answered by better tests; the survivors of the last run are listed in runs/.

The block is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off and judges everything that the project builds. The flow also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`). The reference model needs only Python 3.

## Test command

```
make ci
```

This runs the reference model's self-test, the four-state reset check and its planted fault, `signoff run signoff/quagga_tdc.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement (whose global-placement stage stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply pin), the floorplan and scan check with its planted faults, and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it with an empty HOME.

## Layout of the repository

| Path | Contents |
| --- | --- |
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench (`quagga_tdc_tb`) |
| model/ | reference model and its self-test |
| constraints/ | SDC for `func` and `shift` |
| flow/ | synthesis configuration and the OpenROAD stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tests/cases/ | test inputs written by the project |

`make synth`, `make floorplan`, `make scan`, `make place` build the stages into `build/quagga_tdc/`, each saving its database. `make synth EDGE_FIFO_DEPTH=N` builds a trial synthesis into its own folder.
