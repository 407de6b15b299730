Channel height and SRAM port registers
======================================

The release build of 0f6a7a5 ended SIGNOFF OPEN on slack, clocks and electrical, and the floorplan check failed (see Release 1.0). This record follows the causes read on that routed database and the trials that decided the floorplan of 51f9159. Every trial ran from the synthesized netlist of 0f6a7a5, which no change here touches, in a build folder of its own, with the stage scripts of the commit named and the thread counts of the flow (4 up to placement, 8 after it).

Causes on the routed database of 0f6a7a5
----------------------------------------

Sign-off's worst setup path (slow corner) runs inside the matcher of group 0::

   Startpoint: gen_group[0].u_matcher.data_word[23]$_DFF_PN0_
   Endpoint: gen_group[0].u_matcher.time_passed$_DFF_PN0_
     8  175.2968    1.1044    0.8709    3.6515 ^ fanout21193/X (sg13g2_buf_1)
     5   30.4750    0.3930    0.6351    4.2867 v _27984_/Y (sg13g2_inv_1)
     2  218.3339    1.0667    0.8106    5.7419 v _28003_/Y (sg13g2_nand2_2)
                                       -0.2623   slack (VIOLATED)

An own query of the cells' locations (um) showed the path crossing the lower macro row (y 499 to 719) twice:

.. list-table::
   :header-rows: 1

   * - Cell
     - x
     - y
     - Zone
   * - fanout21193
     - 558.2
     - 812.7
     - channel
   * - _27984_
     - 560.2
     - 476.3
     - south band
   * - _28003_
     - 508.8
     - 472.5
     - south band
   * - _28004_
     - 313.9
     - 744.7
     - channel
   * - place14469
     - 361.9
     - 442.3
     - south band

The same query on 5_dplace of 0f6a7a5 counted each matcher's named cells: 221 to 236 of about 620 stood in the channel and the rest in the south band. The channel of 150 um leaves 685.49 x 130 = 89,100 um2 of rows in a column, while the fan-in cones of the two matchers of a column hold about 2 x 58,500 um2 after placement (an own trace, each combinational cell assigned to the register whose fan-in reaches it first). The matchers do not fit, so the placer split them.

The electrical misses had the same kind of cause. A_DIN[19] of bank 0 (0.948 ns, limit 0.595) was driven by place18672 at (439.2, 472.5), south of its macro, whose pin is at y 718.5. The clock slew miss (162.6 ps at typical, limit 150) was on clknet_3_2_0_u_packer.gen_entry[4].entry_clk: its driver stood at (1599.4, 744.7) in the channel since the tree stage (6_cts_leaf), and its five flip-flops at y 1122 to 1145 in the north band, about 770 um away. The hit register 151.3 um from its pin had been resized by the global-route repair and legalized.

Trials
------

Figures are clk_core WNS at slow in ns: the placement estimate (5_dplace report), global route before its repair and after it (7_groute reports), and the worst hold slack after it. No trial overflowed at global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Global route, before repair
     - After repair
     - Hold after
     - Outcome
   * - 0f6a7a5, channel 150 um (release build)
     - -0.959
     - -0.881
     - -0.003
     - +0.032
     - matchers split across the lower macro row
   * - channel 300 um
     - -0.838
     - -0.364
     - 0.000
     - +0.025
     - 600 to 620 of each matcher's named cells in its channel
   * - channel 250 um
     -
     - -0.723
     - 0.000
     - +0.020
     - not taken further
   * - channel 260 or 300 um, each column's matchers fenced into its channel for global placement
     - stopped
     -
     -
     -
     - global placement diverged
   * - channel 300 um, hit registers marked dont_touch
     - stopped
     -
     -
     -
     - placement's repair could not buffer their inputs
   * - 51f9159: channel 300 um, SRAM port registers fixed, leaf buffers at their sinks, fixed masters kept
     - -0.269
     - -0.492
     - 0.000
     - +0.050
     - taken to the release build

The fences were exclusive regions over each channel, with each matcher's registers and its fan-in cones as members (62.6% of the fence's area at 300 um). The placer's lines::

   [INFO FLW-0053] channel fence of column 0: 5664 cells, 120899 um2, 62.6% of the fence
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN). This is often caused by numerical instability or high placement density. Consider reducing placement density to potentially resolve the issue.

With dont_touch on the hit registers, placement's timing-driven repair stopped::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'gen_channel\[0\].u_capture.lead_fine_sample\[0\]$_DFF_PN0_/RESET_B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _21860_

On the 300 um channel without fixed port registers, an own global route and estimate of its 7_groute database (nominal RC, slow corner) still found one SRAM input over its slew limit and two outputs over their capacitance limit. Both came from port registers that the placer put on the far side of a macro row or gap:

.. list-table::
   :header-rows: 1

   * - Pin
     - Figure
     - Limit
     - Register
   * - gen_group[2].u_l1_bank.u_sram.u_macro/A_DIN[11]
     - 0.624 ns
     - 0.595 ns
     - gen_group[2].u_l1_bank.stage_word[11] at (1271.0, 313.7), south of its macro
   * - gen_group[3].u_l1_bank.u_sram.u_macro/B_DOUT[29]
     - 72 fF
     - 64 fF
     - gen_group[3].u_matcher.data_word[29] at (1867.7, 846.7), in the east column across the gap
   * - gen_group[3].u_l1_bank.u_sram.u_macro/B_DOUT[19]
     - 71 fF
     - 64 fF
     - a repair buffer at (1607.0, 820.3), at the gap's edge

So 51f9159 fixes every register that drives one SRAM input alone, and every register whose data input one SRAM output drives alone, beside its pin before global placement, as the hit registers are. The same own estimate of its 7_groute database found no slew or capacitance miss. Its stage lines::

   [INFO FLW-0116] 248 SRAM port registers fixed, at most 23.3 um from their pins
   [INFO FLW-0112] 104 leaf clock buffers moved beside their sinks
   [INFO FLW-0113] gen_channel\[13\].u_capture.lead_fine_sample\[2\]$_DFF_PN0_: resized to sg13g2_sdfrbpq_2, given back sg13g2_sdfrbpq_1

Placement of the build of 51f9159 (5_dplace), with the six macros, the 300 um channels and the column gaps:

.. image:: images/place_channel300.png

Build of 51f9159
----------------

51f9159 (with b849a57, which only fixes the stricter antenna check's paths) was built by ``make signoff`` from a clean clone into an empty build folder, on the flow's thread counts:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, scan, placement
     - 3 min
     - 248 SRAM port registers fixed, at most 23.3 um from their pins
   * - clock tree
     - 14 min
     - 104 leaf buffers moved beside their sinks, 5 clock nets split to 8 loads; setup +0.103 ns at placement estimates
   * - global route
     - 3 min
     - no overflow; setup -0.492 ns before its repair, 0.000 after, hold +0.050 ns
   * - detailed route
     - 21 min
     - 0 violations, 0 antenna violations after two rounds
   * - clock ECO
     - 6 min
     - 351 scheduled pins, none over 0.15 ns from plan (worst 0.088 ns); one buffer out of one SRAM branch
   * - first repair round
     - 20 min
     - setup -0.759 ns (TNS -32.79) before, -0.773 ns (TNS -8.79) after; hold +0.035 ns; 2,696 nets rerouted
   * - second repair round
     - 14 min
     - setup -0.059 ns (TNS -0.083), hold +0.051 ns; 675 nets rerouted
   * - finishing
     - 2 min
     - fill, final database, DEF, netlist, parasitics, GDS

The first round's repair reached -0.04 ns on its own estimate, and its 2,696 rerouted nets gave -0.773 ns, on matcher 0 nets that cross the west gap: the placer had spread part of matcher 0 into the middle column's channel (cells at x 950 to 967 um, beyond the gap at 695 to 926 um). The second round's repair brought that to -0.068 ns with 6 resized cells and 3 pin swaps.

Sign-off of that build::

   FAIL  electrical   19 of 20 items passed, 159 s
           fail pending/*: nothing fails under the pending row quagga_tdc:electrical: remove the row
   OPEN  slack        38 of 39 items passed, 162 s
           fail setup/func/slow_1p08V_125C: -0.058308 ns (at least 0), gen_group[0].u_matcher.fifo_count[0]$_DFF_PN0_/Q to u_derandomizer.u_sram0.u_macro/A_DIN[25]; 2 of 17700 endpoints miss, by 0.08283 ns in all
   FAIL  clocks       28 of 29 items passed, 390 s
           fail pending/*: nothing fails under the pending row quagga_tdc:clocks: remove the row

So the clock slew and the SRAM pin limits were met, and their pending rows failed as unused. Setup missed by 0.058 ns on two paths from matcher 0 to the derandomizer's write port, the two crossings of about 1,700 um that the specification's budget names. The floorplan check failed on four antenna diodes that the repair rounds placed across the edge of a clock lane, beside gates next to the gaps (ANTENNA_67, _78, _97 and _185, on signal nets, none on a lane buffer).

A third repair round, run by hand on a copy of that build (the stage script of 51f9159, from its 8_eco database), found no setup miss once its slew repair had resized 98 cells, rerouted 168 nets and ended at setup 0.000 ns and hold +0.051 ns on its own extraction. d90418c therefore runs three rounds, moves a new diode that overlaps a lane (and protects no lane buffer) just outside the lane before the router connects it, and empties the pending list.

The project checks of ``make signoff`` on that build::

   XCHECK PASS: ro_valid, apb_pready, apb_pslverr and scan_out known in 400 samples after reset
   SCAN SHIFT PASS: 8 chains in 414.9 us of shifting
   func  slow  clk_core   8245      2.234      2.029    0.343
   CLOCK TREE CHECK PASSED
   SKEW SCHEDULE CHECK PASSED
   hold buffers 569, 9291.5 um2 of 954526.8 um2 standard-cell area: 0.97% (limit under 8.0%)
   HOLD BUFFER CHECK PASSED
   hit input registers at most 32.1 um from their pins, 0 of 384 farther than 150 um
   FLOORPLAN CHECK FAILED: 4 misses
   antenna_strict: 2709470 GatPoly polygons read, 31 rule categories
   antenna_strict: no violation
   HANDOFF COMPARISON PASSED: 3000 port checks within 50 ps at func_slow, func_typ, func_fast, shift_slow, shift_typ, shift_fast

Build of d90418c
----------------

d90418c was built by ``make signoff`` from a clean clone into an empty build folder. Up to the clock ECO it repeated the build of 51f9159; two antenna rounds of detailed routing and one of the first repair round moved three new diodes out of the lanes (FLW-0110), so the repair rounds differed from there:

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After
     - Hold after
     - Nets rerouted
   * - first
     - -0.759 ns (TNS -32.79)
     - -0.958 ns (TNS -11.47)
     - +0.028 ns
     - 2,698
   * - second
     - -0.958 ns
     - 0.000 ns
     - +0.051 ns
     - 651
   * - third
     - 0.000 ns
     - stopped
     -
     -

The third round stopped at its first test, since setup and hold were met and the test went on to the electrical limits::

   wns max 0.000
   worst slack min 0.051
   Signal 11 received
    2# sta::CheckFanouts::check(sta::Net const*, unsigned long, bool, std::vector<sta::Mode*, std::allocator<sta::Mode*> > const&, sta::MinMax const*) in /usr/local/bin/openroad.bin
   make: *** [flow/backend.mk:72: build/quagga_tdc/8_eco.odb] Error 139

The same call had crashed an own script on the global-route database of a trial earlier in this work. fddf95a counts fanout on the database instead (inputs and output ports of each net, antenna diodes excluded as in sign-off): 0 misses on the 8_eco2 database of this build, 779 on its unbuffered 3_scan database. The change is to flow/eco.tcl, an input of every repair round and of the clock ECO, so all of them run again.

Build of d90418c continued on fddf95a
-------------------------------------

fddf95a changes only flow/eco.tcl, so its build continued in the folder of the d90418c build: ``make signoff`` on a checkout of fddf95a kept every stage up to detailed routing (their inputs' content unchanged) and ran the clock ECO, the three repair rounds, finishing, the sign-off command and the project checks again. This is two invocations in one build folder, the first from a clean clone with an empty folder, not one ``make signoff`` from a clean checkout. A clean build of fddf95a was started beside it; it was ended in the third repair round's detailed routing, with every other run of that session, when the session stopped, and was not resumed. The release 1.1 build of 6bdd386 (run record Release 1.1 build and sign-off) took its place and gave the same layout to the byte.

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After
     - Hold after
     - Nets rerouted
   * - first
     - -0.759 ns (TNS -32.79)
     - -0.958 ns (TNS -11.47)
     - +0.028 ns
     - 2,698
   * - second
     - -0.958 ns
     - 0.000 ns
     - +0.051 ns
     - 651
   * - third
     - 0.000 ns
     - 0.000 ns
     - +0.050 ns
     - 164, 0 antenna violations

The first two rounds repeated those of the d90418c build to the picosecond. The third round found 195 nets over the flow's own 0.8 ns slew limit (Liberty allows 2.5 ns) and repaired them.

Sign-off of that build (``signoff run signoff/quagga_tdc.toml --record``, 36 minutes, drc 2,051 s of it)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 13 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 45 s
   PASS  crossings    13 of 13 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  bench        18 of 18 items passed, 86 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  macros       7 of 7 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  corners      12 of 12 items passed, 154 s
   PASS  slack        39 of 39 items passed, 154 s
   PASS  routing      6 of 6 items passed, 243 s
   PASS  rtl          6 of 6 items passed, 332 s
   PASS  exceptions   3 of 3 items passed, 336 s
   PASS  clocks       28 of 28 items passed, 337 s
   PASS  constrained  19 of 19 items passed, 337 s
   PASS  sdc          23 of 23 items passed, 337 s
   PASS  power        6 of 6 items passed, 360 s
   PASS  gatesim      24 of 24 items passed, 367 s
   PASS  mutants      2 of 2 items passed, 421 s
   PASS  lvs          10 of 10 items passed, 467 s
   PASS  ir           2 of 2 items passed, 491 s
   PASS  drc          3 of 3 items passed, 2051 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quagga_tdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project checks, run by hand on the final database of this build while the sign-off command ran (``make signoff`` runs them again after the command)::

   FLOORPLAN CHECK PASSED
   func  slow  clk_core   8245      2.234      2.034    0.330
   CLOCK TREE CHECK PASSED
   SKEW SCHEDULE CHECK PASSED
   hold buffers 573, 9356.9 um2 of 954820.7 um2 standard-cell area: 0.98% (limit under 8.0%)
   HOLD BUFFER CHECK PASSED
   XCHECK PASS: ro_valid, apb_pready, apb_pslverr and scan_out known in 400 samples after reset
   SCAN SHIFT PASS: 8 chains in 414.9 us of shifting
   antenna_strict: 2709549 GatPoly polygons read, 31 rule categories
   antenna_strict: no violation

The SRAM clock pins lie at -0.882 to -1.022 ns from the clock mean at slow (plan -0.95) and -0.391 to -0.456 ns at fast (plan -0.50), the matcher registers at -0.009 to +0.074 ns at slow. The hand-off of this build was ended with the session; ``make handoff handoff-check``, run again on its final database in the next session, passed (3,000 port checks within 50 ps).

Stricter antenna deck
---------------------

The kit's antenna deck, as the sign-off command runs it, counts a diode that only a higher metal joins to a gate. The copy that scripts/antenna_strict.py writes judges the diode with each metal's ratio instead. On the GDS of the release build of 0f6a7a5 it read 2,710,191 GatPoly polygons and found no violation in any of its 31 rule categories (10 minutes at 3 threads). It runs in make signoff as antenna-strict, and antenna-strict-faults (in CI) shows it failing on the kit's inverter with a 400 um2 Metal2 plate on its input (Ant.b_Metal2 and above).
