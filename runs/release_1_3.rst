Release 1.3 build and sign-off
==============================

Release 1.3 is a new layout built for power. The RTL, constraints, outline, floorplan, pins and testbench are those of release 1.2.1. The clock-tree stage builds leaf trees of sg13g2_buf_4 clusters under sg13g2_buf_8 levels with no dummy loads, pads each clock gate behind its output, and uses sg13g2_buf_8 region drivers and sg13g2_buf_4 SRAM branches (43f4c4f, runs/clock_power.rst). A fourth routed repair round sizes up clock buffers whose clock pins see too much slew and delays the clock of the registers with the least setup slack (e075c21). The crossing ECO runs on the new layout as in release 1.2.

The release build was made by one ``make signoff`` on a clean clone of e075c21 with an empty build folder, on the flow's thread counts, from 22:33 to 01:12 (2 hours 39 minutes). It built the flow's layout and the crossing ECO, ran the whole sign-off command on both configurations, every project check on the ECO's final database, the planted faults of the bound assertions and of the testbench, the crossing measurement's planted fault on the flow's layout, the hand-off and the crossing measurement. ``make signoff`` ended with status 0.

The flow's layout up to the third repair round is that of the build of 43f4c4f: 5_dplace.def has the checksum of releases 1.2 and 1.2.1 (8d5ae57d…), global routing gave the same slack, and the detailed routing logs are equal line for line apart from times and memory. The fourth round gave the result of its trial on that build: the final DEF has the same checksum.

Stages
------

Times are from the files' modification times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, scan, placement
     - 3 min (to 22:35)
     - 5_dplace.def as releases 1.2 and 1.2.1
   * - clock tree, global route
     - 11 min (to 22:46)
     - no overflow; setup -0.109 ns at global route
   * - detailed route
     - 22 min (to 23:08)
     - 0 violations
   * - clock ECO and four repair rounds
     - 52 min (23:08 to 00:00)
     - rounds at -0.559, -0.098, -0.141 and 0.000 ns; 4 clock buffers sized up and 32 registers delayed in the fourth
   * - finishing
     - 1 min
     - 9_final.def (a7ed6637…) equal to the trial of the fourth round on the build of 43f4c4f
   * - crossing ECO and its finishing
     - 9 min (to 00:10)
     - 17 delay cells at 16 registers, 33 nets routed again
   * - sign-off command, flow's layout
     - 37 min (00:01 to 00:38)
     - SIGNOFF PASS (drc 2,244 s of it)
   * - sign-off command, crossing ECO
     - 37 min (00:10 to 00:47)
     - SIGNOFF PASS (drc 2,187 s of it)
   * - project checks on the ECO's database, beside the sign-off runs
     - model-check, assertion-checks, assertion-check-faults, bench-faults, xcheck, scan-shift, measure, check-floorplan, antenna-strict
     - all pass
   * - crossing measurement on the flow's layout (planted fault)
     - 2 min
     - failed at typical and fast, as it must
   * - hand-off, hand-off check, crossing measurement
     - 25 min (00:47 to 01:12)
     - all pass

The clock ECO made no edit, as on the build of 43f4c4f, and wrote its database as a copy of the routed one with that file's date. Each later make target that reads the final database therefore ran the clock ECO again (three times, after measure, check-floorplan and antenna-strict), with no edit and no change to any later stage, whose inputs are judged by content.

Sign-off
--------

``signoff run signoff/quagga_tdc.toml`` (the flow's layout) ended::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 17 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  crossings    13 of 13 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  macros       7 of 7 items passed, 86 s
   PASS  bench        18 of 18 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   19 of 19 items passed, 128 s
   PASS  corners      12 of 12 items passed, 130 s
   PASS  slack        39 of 39 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  routing      6 of 6 items passed, 274 s
   PASS  rtl          6 of 6 items passed, 317 s
   PASS  power        6 of 6 items passed, 330 s
   PASS  clocks       28 of 28 items passed, 346 s
   PASS  constrained  19 of 19 items passed, 346 s
   PASS  exceptions   3 of 3 items passed, 346 s
   PASS  sdc          23 of 23 items passed, 347 s
   PASS  gatesim      24 of 24 items passed, 438 s
   PASS  lvs          10 of 10 items passed, 496 s
   PASS  ir           2 of 2 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 505 s
   PASS  drc          3 of 3 items passed, 2244 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS quagga_tdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/quagga_tdc_eco.toml --record`` (the crossing ECO) ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  placement    3 of 3 items passed, 79 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  bench        18 of 18 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 85 s
   PASS  electrical   19 of 19 items passed, 88 s
   PASS  crossings    13 of 13 items passed, 89 s
   PASS  corners      12 of 12 items passed, 89 s
   PASS  slack        39 of 39 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  macros       7 of 7 items passed, 95 s
   PASS  frozen       7 of 7 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  constrained  19 of 19 items passed, 263 s
   PASS  clocks       28 of 28 items passed, 263 s
   PASS  exceptions   3 of 3 items passed, 266 s
   PASS  sdc          23 of 23 items passed, 267 s
   PASS  routing      6 of 6 items passed, 324 s
   PASS  rtl          6 of 6 items passed, 352 s
   PASS  power        6 of 6 items passed, 363 s
   PASS  gatesim      24 of 24 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 391 s
   PASS  ir           2 of 2 items passed, 458 s
   PASS  lvs          10 of 10 items passed, 495 s
   PASS  drc          3 of 3 items passed, 2187 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quagga_tdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The flow's layout met the figures recorded in runs/signoff.csv from the trial of the fourth round (record, 17 of 17): power 26.272 against 26.241 mW, setup +0.071 against -0.028 ns, cell area 899,229 against 899,180 um2, all within the record's bounds. The ECO configuration wrote its 15 figures into runs/signoff.csv. The goal on power_mw passed in both at 26.272 mW. The [frozen] check found 0 changes in ports, logic, placement, clock_tree, pins, pin_order and outline. The notes that the command printed are those of the release 1.2.1 build, with the same three surviving mutants (1, 13 and 99), which the bound assertions of ``make assertion-checks`` catch. signoff/pending is empty.

Before and after
----------------

Release 1.2.1 figures are from its release build (685d864); release 1.3 figures from this build. Power is sign-off's workload power at typical on the ECO configuration, broken down by ``make power-breakdown`` from sign-off's own instance figures. Insertion delay, skew and hold buffers are from ``make measure`` on the ECO's final database, and slack from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (685d864)
     - Release 1.3 (e075c21)
   * - workload power at typical
     - 37.31 mW
     - 26.27 mW
   * - clock network
     - 20.14 mW (3,802 cells)
     - 9.25 mW (2,755 cells)
   * - registers (flip-flop clock pins and data)
     - 12.57 mW
     - 12.49 mW
   * - combinational logic
     - 2.18 mW
     - 2.12 mW
   * - macros
     - 2.42 mW
     - 2.42 mW
   * - clk_core root and trunk
     - 0.40 mW, 9 sg13g2_buf_16
     - 0.38 mW, the same 9
   * - clk_core region drivers
     - 0.37 mW, 18 sg13g2_buf_16
     - 0.19 mW, 18 sg13g2_buf_8
   * - clk_core split buffers
     - 0.51 mW, 10 sg13g2_buf_16
     - 0.29 mW, 10 sg13g2_buf_8
   * - clk_core padding
     - 4.00 mW, 679 free-running
     - 0.24 mW free-running (44), 0.03 mW behind the gates (412)
   * - clk_core clock gates
     - 0.43 mW, 223
     - 0.42 mW, 223
   * - clk_core leaf trees, free-running
     - 12.21 mW, 440 sg13g2_buf_16
     - 6.64 mW, 214 sg13g2_buf_4, 226 sg13g2_buf_8, 1 sg13g2_buf_16
   * - clk_core leaf trees, gated
     - 0.35 mW, 1,419
     - 0.22 mW, 1,419
   * - clk_core dummy loads
     - 0.52 mW, 801
     - none
   * - clk_core SRAM branches
     - 0.70 mW, 49
     - 0.26 mW, 20
   * - useful-skew buffers
     - none
     - 0.15 mW, 22 sg13g2_buf_4 and 10 sg13g2_dlygate4sd1_1
   * - clk_bx, clk_ro and pclk trees
     - 0.65 mW
     - 0.43 mW
   * - insertion delay at slow, clk_core / clk_bx / clk_ro / pclk
     - 2.234 / 2.157 / 1.274 / 1.139 ns
     - 2.164 / 1.934 / 1.440 / 1.167 ns
   * - skew at slow, clk_core / clk_bx / clk_ro / pclk
     - 0.330 / 0.005 / 0.038 / 0.082 ns
     - 0.480 / 0.005 / 0.072 / 0.080 ns
   * - SRAM clock pins against -0.95 ns at slow
     - -0.882 to -1.022 ns
     - -0.889 to -1.095 ns
   * - clock pin slew at typical
     - 126.1 ps
     - 114.1 ps
   * - hold buffers
     - 588, 1.00% of cell area
     - 532, 0.96%
   * - standard-cell area
     - 955,053 um2
     - 899,494 um2
   * - setup slack at slow, func
     - +0.050 ns
     - +0.071 ns
   * - hold slack at slow, typical, fast
     - +0.163, +0.117, +0.050 ns
     - +0.090, +0.066, +0.016 ns
   * - static IR drop, VDD / VSS
     - 0.051% / 0.045%
     - 0.042% / 0.033%

The clock network fell by 10.89 mW, and the flip-flops, combinational logic and macros by 0.15 mW. The free-running leaf trees gave 5.58 mW of it against the plan's 5.5, the padding 3.72 mW against 3.4, the dummy loads 0.52 mW, and the branches, region drivers and split buffers 0.84 mW. The useful-skew buffers cost 0.15 mW. The insertion delay fell because the shorter trees set an earlier target for the balance. The hold margin at fast is now the scan input of a delayed register (see below).

Checks
------

The project checks passed on the ECO's final database: the model's self-test (8 of 8), the testbench with the bound assertions on all 12 runs, with one-sided releases 21 and 5 counted alike by the synchronizers and the bench, the planted faults of the assertions and of the testbench, no control output unknown after reset, scan shift through 8 of 8 chains (5 x 1,647, 17, 85 and 240 flops), insertion delay, skew and the skew schedule within their limits at every corner and in both modes, hold buffers 532 (8,674.6 um2, 0.96% of the standard-cell area), the floorplan rules with a placed utilization of 62.5% and the hit input registers at most 32.1 um from their pins, and the stricter antenna deck with no violation.

The scheduled SRAM clock pins lie -0.889 to -1.095 ns from the clock mean at slow against -0.95, and -0.407 to -0.493 ns at fast against -0.50. The largest departure, u_derandomizer.u_sram0.u_macro/A_CLK at -1.095 ns, leaves 5 ps of the 150 ps tolerance; at release 1.2.1 the largest was 72 ps. The matcher registers of the schedule lie -0.083 to +0.057 ns from the mean at slow.

The hand-off views were written from the ECO's final database and read back, and the comparison passed 3,000 port checks within 50 ps, the largest departure being 4 ps (trg_bcr setup at slow). The crossing measurement on sign-off's extraction gave hold slacks of 0.844, 0.496 and 0.317 ns and setup slacks of 2.734, 4.810 and 5.983 ns at slow, typical and fast, against the window of 0.25 ns.

``make clock-image``, run in the release build folder after ``make signoff``, drew runs/images/clock_tree_e075c21.png from the flow's final database. The final picture and the close view of the delay cells are this build's own (runs/images/final_e075c21.png and crossing_cells_e075c21.png).

Open points
-----------

The fourth round's hold test covers each delayed register's D pin only. The scan input of gen_group[2].u_pairing.close_code[1], whose clock it delays by an sg13g2_dlygate4sd1_1, keeps 0.016 ns of hold at fast, which is sign-off's worst hold slack; sign-off passes it, but with less than the 0.05 ns that the round keeps on D pins. The clk_core skew at slow rose from 0.330 to 0.480 ns (limit 0.6). The flip-flops' own clock power (about 12.5 mW) is as before, since no register was gated in the RTL.
