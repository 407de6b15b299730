Release 1.1 build and sign-off
==============================

The release build was made by one ``make signoff`` on a clean clone of 6bdd386 with an empty build folder, on the flow's thread counts (4 up to placement, 8 after it). It ran every stage to the final database, the sign-off command, every project check and the hand-off, in 2 hours 39 minutes (04:01 to 06:40). It is the run that the closure plan asks for: one invocation from a clean checkout, ending SIGNOFF PASS with every project check passing.

6bdd386 differs from fddf95a, whose build ended SIGNOFF PASS over two invocations in one folder (run record Channel height and SRAM port registers), only in flow/global_place.tcl, where the hit and SRAM port register searches became one procedure. On the 3_scan database of the d90418c build the old and the new stage code fixed the same 632 registers at the same locations and orientations, compared instance by instance, before the build was started. The build then repeated that one to the byte: its 5_dplace.def and 9_final.def have the same checksums (md5 8d5ae57d… and b9c54008…), and the timing reports of every repair round and the sign-off figures in runs/signoff.csv are identical. Its GDS differs in bytes only, from the time stamps that streaming writes.

The commit that records this run (9729736) adds only the crossing measurement's targets and script and the records. ``make finish`` on a checkout of it in the same build folder rebuilt nothing: every stage's inputs had the content that this build had used, and 9_final.odb kept its time of 05:29.

Stages
------

Times are from the files' modification times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, scan, placement
     - 3 min
     - 37,919 cells synthesized; 384 hit input registers fixed at most 32.1 um and 248 SRAM port registers at most 23.3 um from their pins
   * - clock tree
     - 14 min
     - 104 leaf clock buffers moved beside their sinks
   * - global route
     - 3 min
     - no overflow; setup -0.492 ns before its repair, 0.000 ns after, hold +0.050 ns
   * - detailed route
     - 20 min
     - 0 violations, 0 antenna violations
   * - clock ECO
     - 5 min
     - 351 scheduled pins, none over 0.15 ns from plan (worst 0.088 ns); one of five branch buffers taken out of the A_CLK branch of bank 3
   * - first repair round
     - 18 min
     - setup -0.759 ns (TNS -32.79) before, -0.958 ns (TNS -11.47) after; hold +0.028 ns; 2,698 nets rerouted; 50 antenna violations repaired to 0
   * - second repair round
     - 12 min
     - setup 0.000 ns, hold +0.051 ns; 651 nets rerouted
   * - third repair round
     - 12 min
     - setup 0.000 ns, hold +0.050 ns; 195 nets over the flow's 0.8 ns slew limit repaired, 164 nets rerouted, 0 antenna violations
   * - finishing
     - 2 min
     - fill, final database, DEF, netlist, parasitics, GDS and picture
   * - sign-off command
     - 38 min
     - SIGNOFF PASS (drc 1,971 s of it)
   * - project checks, hand-off
     - 35 min
     - all pass

The timing figures of the stages are the flow's own, at slow, with each round's extraction.

Sign-off
--------

``signoff run signoff/quagga_tdc.toml --record`` ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  crossings    13 of 13 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  bench        18 of 18 items passed, 83 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  macros       7 of 7 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 133 s
   PASS  corners      12 of 12 items passed, 133 s
   PASS  slack        39 of 39 items passed, 135 s
   PASS  routing      6 of 6 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 302 s
   PASS  clocks       28 of 28 items passed, 302 s
   PASS  constrained  19 of 19 items passed, 303 s
   PASS  sdc          23 of 23 items passed, 304 s
   PASS  rtl          6 of 6 items passed, 323 s
   PASS  gatesim      24 of 24 items passed, 361 s
   PASS  power        6 of 6 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 408 s
   PASS  lvs          10 of 10 items passed, 479 s
   PASS  ir           2 of 2 items passed, 489 s
   PASS  drc          3 of 3 items passed, 1971 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quagga_tdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The command printed these notes beside its verdicts::

   structure   unread inputs that are listed: 2
   crossings   declared related, and left to timing where the SDC times them together: clk_core, clk_bx
   crossings   crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
   crossings   mode shift only shifts scan chains, and was not searched
   crossings   an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   crossings   listed with a reason, and not verified: other/rst_core_n
   crossings   structure only: Gray coding, pulse widths and the data's stability are left to the bench
   equiv       compared only with scan_en = 0, scan_mode = 0
   equiv       outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   coverage    3 points in constant functions, or in code that constants switch off, are not counted
   electrical  antenna diodes count as capacitance, and not as fanout
   corners     IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   routing     the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   constrained timed by set_max_delay alone, with no port budget: presetn, rst_core_n, rst_ro_n
   rtl         compared only with scan_en = 0, scan_mode = 0
   rtl         outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   power       activity comes from a run without cell delays, so glitch power is left out
   mutants     survivor 1 (all): rtl/matcher.sv:357: bit 0 of a constant inverted in 'source_wait_base + 12'd1', in the logic of gen_group[1].u_matcher.stop_base
   mutants     survivor 13 (all): rtl/sync_2ff.sv:12: u_derandomizer.u_hold_to_core.first_stage stuck at 1
   mutants     survivor 99 (control): rtl/l1_buffer.sv:21: gen_group[1].u_l1_bank.stage_valid is never reset
   lvs         black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   ir          static, with ideal supplies: VSS at the 231 points of power.sources; VDD at the 264 points of power.sources
   drc         black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   drc         density was not checked

So the command checked no density in drc, left the SRAM macros' insides to the kit, compared the netlists (equiv and rtl) with scan_en and scan_mode at 0, and took rst_core_n's crossing from its listed reason without verifying it. The bound assertions of ``make assertion-checks`` catch the three surviving mutants (1, 13 and 99). signoff/pending is empty.

.. list-table:: Sign-off figures against the earlier builds
   :header-rows: 1

   * - Figure
     - 0f6a7a5 (release 1.0)
     - 51f9159
     - 6bdd386 (release 1.1)
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 29 passed
   * - setup at slow, func (ns)
     - -0.262 (3 endpoints)
     - -0.058 (2 endpoints)
     - +0.050
   * - hold, worst of slow, typical and fast (ns)
     - +0.035
     - +0.051
     - +0.050 (+0.163 slow, +0.117 typical)
   * - clock pins over 150 ps slew at typical
     - 10 (worst 162.6 ps)
     - 0
     - 0 (worst 126.1 ps)
   * - SRAM pins over 0.595 ns slew or 64 fF at slow
     - 24
     - 0
     - 0 (worst 0.545 ns, 50.0 fF)
   * - cell area (um2), final utilization
     - 955,082, 64.4%
     - 954,527, 64.4%
     - 954,821, 64.4%
   * - power at typical, workload (mW)
     - 37.95
     -
     - 37.31
   * - static IR drop, VDD and VSS
     - 0.058%, 0.047%
     -
     - 0.051%, 0.045%

Project checks
--------------

``make signoff`` then ran the project's checks on the final database::

   XCHECK PASS: ro_valid, apb_pready, apb_pslverr and scan_out known in 400 samples after reset
   SCAN SHIFT PASS: 8 chains in 414.9 us of shifting
   func  slow  clk_core   8245      2.234      2.034    0.330
   func  typ   clk_core   8245      1.452      1.326    0.212
   func  fast  clk_core   8245      1.017      0.925    0.160
   CLOCK TREE CHECK PASSED
   SKEW SCHEDULE CHECK PASSED
   hold buffers 573, 9356.9 um2 of 954820.7 um2 standard-cell area: 0.98% (limit under 8.0%)
   HOLD BUFFER CHECK PASSED
   hit input registers at most 32.1 um from their pins, 0 of 384 farther than 150 um
   FLOORPLAN CHECK PASSED
   antenna_strict: 2709549 GatPoly polygons read, 31 rule categories
   antenna_strict: no violation

The columns of the clock lines are insertion delay, mean arrival at the flip-flops and skew without the scheduled pins, in ns, for the shift mode the same. clk_bx, clk_ro and pclk have 2.157, 1.274 and 1.139 ns of insertion and 0.005, 0.038 and 0.082 ns of skew at slow. The SRAM clock pins lie at -0.882 to -1.022 ns from the clock mean at slow (plan -0.95) and -0.391 to -0.456 ns at fast (plan -0.50); the matcher's read-data and pointer registers at -0.009 to +0.074 ns at slow and -0.041 to +0.025 ns at fast (plan 0).

Hand-off
--------

``make handoff`` wrote every view from the final database, with the SPEF views copied from this sign-off run's parasitics, and ``make handoff-check`` read each back in a fresh session::

   HANDOFF GDS CHECK PASSED: quagga_tdc, die extent, 6 routing layers
   HANDOFF READ-BACK PASSED: netlist func slow
   ...
   HANDOFF READ-BACK PASSED: supplies func typ
   func  slow   trigger   setup                    3    -1.023    -1.023             +0.004  trg_bcr
   HANDOFF COMPARISON PASSED: 3000 port checks within 50 ps at func_slow, func_typ, func_fast, shift_slow, shift_typ, shift_fast

``make measure-crossing`` (c20bffc, run on this build's final database and hand-off SPEF views after ``make signoff``) gave the slack of the clk_bx to clk_core register paths, one corner a session::

   slow  clk_bx   -> clk_core hold     0.279  u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.toggle_seen$_DFF_PN0_/D
   slow  clk_bx   -> clk_core setup    2.720  u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.event_count[15]$_DFF_PN0_/D
   slow  clk_core -> clk_bx   hold  no path
   slow  clk_core -> clk_bx   setup no path
   typ   clk_bx   -> clk_core hold     0.140  u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.toggle_seen$_DFF_PN0_/D
   typ   clk_bx   -> clk_core setup    4.814  u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.event_count[15]$_DFF_PN0_/D
   fast  clk_bx   -> clk_core hold     0.077  u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.toggle_seen$_DFF_PN0_/D
   fast  clk_bx   -> clk_core setup    5.989  u_trigger.message_toggle$_DFFE_PN0P_/Q -> u_trigger.event_count[15]$_DFF_PN0_/D

The typical and fast corners likewise have no clk_core to clk_bx register path. The integration notes give these figures as the skew that the chip may leave between the two clock pins (0.077 ns of clk_core lag at fast). ``make measure-crossing-faults`` on this build's placed database, with the clk_bx to clk_core paths made false in a copy of the constraints, failed as it must (no min and no max path at slow).

All 13 read-backs passed (the netlist and the model at each mode and corner, and the supplies). The largest departure of a Liberty model from flat timing is 4 ps (trg_bcr setup at slow). ``make signoff`` ended without an error: its log holds no failed check and no make error.

Pictures
--------

runs/images/final_6bdd386.png is this build's final layout (the finishing stage's picture), and runs/images/clock_tree_6bdd386.png its routed clk_core tree over the floorplan (``make clock-image``: 2,848 clk_core nets, all routed; 223 branch, 29,626 leaf and 160 trunk segments). Both are the same to the byte as those of the build of d90418c continued on fddf95a.

Not run or not checked
----------------------

- No dynamic IR or peak current analysis was run; the sign-off IR check is static.
- No density check and no metal or active density fill were run on the block: the sign-off drc notes that density was not checked, and the flow places only filler cells.
- The crossing of rst_core_n into the logic of other clocks stands in the sign-off configuration with a reason, which the command does not verify.
- The sign-off command's equivalence check compared the netlists with scan_en and scan_mode at 0; the scan paths are covered by ``make scan-shift`` on the final netlist, which flushes and shifts a pattern through every chain, and not by a formal check.
- The measurement of clk_bx against clk_core reads the flat design at each corner with the constraints' ideal, edge-aligned clock pins; the chip's own clock skew between the pins is not known here.
