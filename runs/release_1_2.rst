Release 1.2 build and sign-off
==============================

The release build was made by one ``make signoff`` on a clean clone of 6075b0a with an empty build folder, on the flow's thread counts (4 up to placement, 8 after it and for the crossing ECO and the project checks, 4 for the hand-off sessions). It built release 1.1 to its final database, ran the crossing ECO on that database and its finishing steps, the whole sign-off command on the release 1.1 configuration and on the ECO configuration, every project check on the ECO's final database, the crossing measurement's planted fault on release 1.1, the hand-off and the crossing measurement, in 3 hours 13 minutes (11:17 to 14:31). ``make signoff`` ended with status 0.

The release 1.1 part repeated release 1.1 (runs: Release 1.1 build and sign-off) to the byte: its 5_dplace.def and 9_final.def have the same checksums (md5 8d5ae57d… and b9c54008…), the timing reports of every repair round hold the same figures, and its sign-off run compared its figures with the recorded ones of release 1.1 and found them equal (record, 17 of 17). Its stages took 34 minutes longer than in the release 1.1 build, mostly in detailed routing and the first repair round; the results are the same.

The commits after 6075b0a add only this record, the other records and the documents.

Stages
------

Times are from the files' modification times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, scan, placement
     - 4 min
     - 37,919 cells synthesized; 384 hit input registers fixed at most 32.1 um from their pins
   * - clock tree
     - 17 min
     - as release 1.1
   * - global route
     - 3 min
     - no overflow; setup -0.492 ns before its repair, 0.000 ns after, hold +0.050 ns
   * - detailed route
     - 32 min
     - 0 violations, 0 antenna violations
   * - clock ECO
     - 7 min
     - as release 1.1
   * - first repair round
     - 25 min
     - setup -0.759 ns (TNS -32.79) before, -0.958 ns (TNS -11.47) after; hold +0.028 ns
   * - second repair round
     - 15 min
     - setup 0.000 ns, hold +0.051 ns
   * - third repair round
     - 15 min
     - setup 0.000 ns, hold +0.050 ns
   * - finishing
     - 2 min
     - release 1.1's final database, DEF, netlist, parasitics, GDS and picture (13:15)
   * - crossing ECO
     - 9 min
     - 15 delay cells, 30 nets routed again, 0 violations and 0 antenna violations (beside the release 1.1 sign-off run)
   * - ECO finishing
     - 1 min
     - the ECO's final database, DEF, netlist, parasitics, GDS, picture and close view (13:25)
   * - sign-off command, release 1.1 configuration
     - 43 min (13:16 to 13:59)
     - SIGNOFF PASS (drc 2,566 s of it)
   * - sign-off command, ECO configuration
     - 41 min (13:26 to 14:07)
     - SIGNOFF PASS (drc 2,449 s of it)
   * - project checks on the ECO's database
     - 22 min (13:26 to 13:48, beside the sign-off runs)
     - all pass
   * - crossing measurement on release 1.1 (planted fault)
     - 2 min
     - failed at typical and fast, as it must
   * - hand-off, hand-off check, crossing measurement
     - 24 min
     - all pass

The timing figures of the stages are the flow's own, at slow, with each round's extraction. The crossing ECO and its figures are in the run record Crossing ECO.

Sign-off, release 1.1 configuration
-----------------------------------

``signoff run signoff/quagga_tdc.toml`` ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 19 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  crossings    13 of 13 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  bench        18 of 18 items passed, 95 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  macros       7 of 7 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  electrical   19 of 19 items passed, 175 s
   PASS  corners      12 of 12 items passed, 176 s
   PASS  slack        39 of 39 items passed, 178 s
   PASS  power        6 of 6 items passed, 394 s
   PASS  routing      6 of 6 items passed, 422 s
   PASS  clocks       28 of 28 items passed, 441 s
   PASS  constrained  19 of 19 items passed, 441 s
   PASS  exceptions   3 of 3 items passed, 441 s
   PASS  sdc          23 of 23 items passed, 442 s
   PASS  rtl          6 of 6 items passed, 445 s
   PASS  gatesim      24 of 24 items passed, 504 s
   PASS  mutants      2 of 2 items passed, 558 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  lvs          10 of 10 items passed, 681 s
   PASS  drc          3 of 3 items passed, 2566 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS quagga_tdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its notes are those of release 1.1, word for word.

Sign-off, ECO configuration
---------------------------

``signoff run signoff/quagga_tdc_eco.toml --record`` ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  bench        18 of 18 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 127 s
   PASS  corners      12 of 12 items passed, 128 s
   PASS  slack        39 of 39 items passed, 131 s
   PASS  macros       7 of 7 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  crossings    13 of 13 items passed, 158 s
   PASS  frozen       7 of 7 items passed, 239 s
   PASS  clocks       28 of 28 items passed, 369 s
   PASS  constrained  19 of 19 items passed, 370 s
   PASS  exceptions   3 of 3 items passed, 380 s
   PASS  sdc          23 of 23 items passed, 389 s
   PASS  routing      6 of 6 items passed, 411 s
   PASS  rtl          6 of 6 items passed, 447 s
   PASS  power        6 of 6 items passed, 447 s
   PASS  gatesim      24 of 24 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 556 s
   PASS  ir           2 of 2 items passed, 607 s
   PASS  lvs          10 of 10 items passed, 662 s
   PASS  drc          3 of 3 items passed, 2449 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quagga_tdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The command printed these notes beside its verdicts::

   structure   unread inputs that are listed: 2
   equiv       compared only with scan_en = 0, scan_mode = 0
   equiv       outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   electrical  antenna diodes count as capacitance, and not as fanout
   corners     IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   coverage    3 points in constant functions, or in code that constants switch off, are not counted
   crossings   declared related, and left to timing where the SDC times them together: clk_core, clk_bx
   crossings   crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
   crossings   mode shift only shifts scan chains, and was not searched
   crossings   an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   crossings   listed with a reason, and not verified: other/rst_core_n
   crossings   structure only: Gray coding, pulse widths and the data's stability are left to the bench
   constrained timed by set_max_delay alone, with no port budget: presetn, rst_core_n, rst_ro_n
   routing     the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   rtl         compared only with scan_en = 0, scan_mode = 0
   rtl         outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   power       activity comes from a run without cell delays, so glitch power is left out
   mutants     survivor 1 (all): rtl/matcher.sv:357: bit 0 of a constant inverted in 'source_wait_base + 12'd1', in the logic of gen_group[1].u_matcher.stop_base
   mutants     survivor 13 (all): rtl/sync_2ff.sv:12: u_derandomizer.u_hold_to_core.first_stage stuck at 1
   mutants     survivor 99 (control): rtl/l1_buffer.sv:21: gen_group[1].u_l1_bank.stage_valid is never reset
   ir          static, with ideal supplies: VSS at the 231 points of power.sources; VDD at the 264 points of power.sources
   lvs         black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   drc         black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   drc         density was not checked

So the command checked no density in drc, left the SRAM macros' insides to the kit, compared the netlists (equiv and rtl) with scan_en and scan_mode at 0, and took rst_core_n's crossing from its listed reason without verifying it, as for release 1.1. The bound assertions of ``make assertion-checks`` catch the three surviving mutants (1, 13 and 99). The record figures of this run are the quagga_tdc_eco rows of runs/signoff.csv. signoff/pending is empty.

The [frozen] check compared the ECO's final database with release 1.1's final database of the same build: ports, logic, placement, clock_tree, pins, pin_order and outline have 0 changes each, and its figures are cells_added 15, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 36.

.. list-table:: Sign-off figures of the two configurations in this build
   :header-rows: 1

   * - Figure
     - release 1.1 (signoff/quagga_tdc.toml)
     - release 1.2 (signoff/quagga_tdc_eco.toml)
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - setup at slow, func (ns)
     - +0.050
     - +0.050
   * - hold at slow, typical and fast (ns)
     - +0.163, +0.117, +0.050
     - +0.163, +0.117, +0.050
   * - setup at slow, shift (ns)
     - +16.686
     - +16.691
   * - clock pin slew at typical (ps)
     - 126.07
     - 126.07
   * - SRAM pin slew and load at slow
     - 0.5446 ns, 50.01 fF
     - 0.5446 ns, 50.01 fF
   * - placed cells, cell area (um2), utilization
     - 47,064, 954,821, 64.44%
     - 47,079, 955,053, 64.44%
   * - wire length (um)
     - 3,188,540
     - 3,188,720
   * - power at typical, workload (mW)
     - 37.3090
     - 37.3093
   * - static IR drop, VDD and VSS
     - 0.051%, 0.045%
     - 0.051%, 0.045%
   * - drc, lvs
     - 0 violations, clean (132,160 instances compared)
     - 0 violations, clean (132,160 instances compared)

Every slack item of the two runs names the same worst path; the ECO moved none of them by more than 6 ps (in shift at slow, setup from rst_core_n +16.686 to +16.691 ns and recovery +17.403 to +17.409 ns; the others by 3 ps or less).

Project checks
--------------

``make signoff`` ran the project's checks on the ECO's final database (build/quagga_tdc_eco/9_final.odb and the files beside it)::

   XCHECK PASS: ro_valid, apb_pready, apb_pslverr and scan_out known in 400 samples after reset
   SCAN SHIFT PASS: 8 chains in 414.9 us of shifting
   func  slow  clk_core   8245      2.234      2.034    0.330
   func  typ   clk_core   8245      1.452      1.326    0.212
   func  fast  clk_core   8245      1.017      0.925    0.160
   CLOCK TREE CHECK PASSED
   SKEW SCHEDULE CHECK PASSED
   hold buffers 588, 9589.1 um2 of 955053.0 um2 standard-cell area: 1.00% (limit under 8.0%)
   HOLD BUFFER CHECK PASSED
   starting utilization 53.0% (cells 624085 um2, macros 903901 um2, core 2518.56 x 1145.34 um)
   placed utilization 64.4%
   hit input registers at most 32.1 um from their pins, 0 of 384 farther than 150 um
   FLOORPLAN CHECK PASSED
   antenna_strict: 2709600 GatPoly polygons read, 31 rule categories
   antenna_strict: no violation

The clock figures (insertion delay, mean arrival at the flip-flops and skew, in ns) and the scheduled pins are those of release 1.1 to the picosecond: clk_bx, clk_ro and pclk have 2.157, 1.274 and 1.139 ns of insertion and 0.005, 0.038 and 0.082 ns of skew at slow, and the SRAM clock pins lie at -0.882 to -1.022 ns from the clock mean at slow (plan -0.95) and -0.391 to -0.456 ns at fast (plan -0.50). The hold buffers counted are release 1.1's 573 and the ECO's 15 delay cells.

``make crossing-window-faults`` then ran the crossing measurement on release 1.1's final database with the release 1.1 sign-off run's extraction, where it must fail, and it failed at typical and fast::

   miss: typ: hold clk_bx to clk_core slack 0.140 ns is under the 0.250 ns window (u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.toggle_seen$_DFF_PN0_/D)
   miss: fast: hold clk_bx to clk_core slack 0.077 ns is under the 0.250 ns window (u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.toggle_seen$_DFF_PN0_/D)
   crossing-window-faults: the measurement failed on release 1.1 at typical and fast, as it must

Hand-off
--------

``make handoff`` wrote every view from the ECO's final database into build/quagga_tdc_eco/handoff, with the SPEF views copied from the ECO configuration's sign-off extraction (the same checksums), and ``make handoff-check`` read each back in a fresh session::

   HANDOFF GDS CHECK PASSED: quagga_tdc, die extent, 6 routing layers
   HANDOFF READ-BACK PASSED: netlist func slow
   ...
   HANDOFF READ-BACK PASSED: supplies func typ
   func  slow   trigger   setup                    3    -1.023    -1.023             +0.004  trg_bcr
   HANDOFF COMPARISON PASSED: 3000 port checks within 50 ps at func_slow, func_typ, func_fast, shift_slow, shift_typ, shift_fast

All 13 read-backs passed. The largest departure of a Liberty model from flat timing is 4 ps (trg_bcr setup at slow), as in release 1.1.

``make measure-crossing`` then gave the slack of the clk_bx to clk_core register paths on the ECO's final database, one corner a session on the sign-off extraction::

   slow  clk_bx   -> clk_core hold     0.847  u_trigger.bunch[7]$_DFF_PN0_/Q -> u_trigger.acc_bunch[7]$_DFFE_PN0P_/D
   slow  clk_bx   -> clk_core setup    2.729  u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.event_count[15]$_DFF_PN0_/D
   slow  clk_core -> clk_bx   hold  no path
   slow  clk_core -> clk_bx   setup no path
   typ   clk_bx   -> clk_core hold     0.484  u_trigger.bunch[7]$_DFF_PN0_/Q -> u_trigger.acc_bunch[7]$_DFFE_PN0P_/D
   typ   clk_bx   -> clk_core setup    4.819  u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.event_count[15]$_DFF_PN0_/D
   typ   clk_core -> clk_bx   hold  no path
   typ   clk_core -> clk_bx   setup no path
   fast  clk_bx   -> clk_core hold     0.305  u_trigger.message_ecr$_DFF_PN0_/Q -> u_trigger.event_count[1]$_DFF_PN0_/D
   fast  clk_bx   -> clk_core setup    5.992  u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.event_count[15]$_DFF_PN0_/D
   fast  clk_core -> clk_bx   hold  no path
   fast  clk_core -> clk_bx   setup no path
   CROSSING MEASUREMENT PASSED

The window is 0.305 ns at fast, 0.484 ns at typical and 0.847 ns at slow for hold, and at least 2.729 ns for setup; there is no clk_core to clk_bx register path. Release 1.1 had 0.279, 0.140 and 0.077 ns of hold slack on the same measurement.

Pictures
--------

runs/images/final_6075b0a.png is the ECO's final layout (the finishing stage's picture), and runs/images/crossing_cells_6075b0a.png the close view of the trigger unit (``make crossing-image``), with the 15 delay cells in red and the registers that they feed in blue, every other cell in outline. The clock trees are release 1.1's, so runs/images/clock_tree_6bdd386.png stands for this build too; it was not drawn again.

Not run or not checked
----------------------

- No dynamic IR or peak current analysis was run; the sign-off IR check is static.
- No density check and no metal or active density fill were run on the block: the sign-off drc notes that density was not checked, and the flow places only filler cells.
- The crossing of rst_core_n into the logic of other clocks stands in the sign-off configuration with a reason, which the command does not verify.
- The sign-off command's equivalence check compared the netlists with scan_en and scan_mode at 0; the scan paths are covered by ``make scan-shift`` on the final netlist, which flushes and shifts a pattern through every chain, and not by a formal check.
- The crossing measurement reads the flat design at each corner with the constraints' ideal, edge-aligned clock pins; the chip's own skew between the pins is for the chip to hold within the 0.25 ns window.
- The project checks of ``make signoff`` ran on the ECO's database only; on release 1.1 they ran in the release 1.1 build (runs: Release 1.1 build and sign-off) and were not repeated here.
