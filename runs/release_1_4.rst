Release 1.4 builds
==================

Release 1.4 carries the mends of the run record Faults of release 1.3 (code a7c1ab4) into a new layout. Its first build, of a7c1ab4, ended SIGNOFF FAIL on both configurations, on the clock gates' enables, three SRAM pins and the die area. 74ce675 mends the three causes, and 0f6b082 replaces its mend of the clock gates, which a trial showed to break the clock tree's skew. The build of 0f6b082 left setup, the slew of three SRAM address pins, three scheduled registers and one SRAM input's antenna ratio, which the closing round of f7dce25 mends. The release build of 8b6310f ended SIGNOFF PASS on both configurations, with every project check and the hand-off passed.

Build of a7c1ab4
----------------

One ``make signoff`` on a clean clone of a7c1ab4 with an empty build folder, started at 13:31, with the main configuration's sign-off run given ``--record`` (``make signoff SIGNOFF="signoff run signoff/quagga_tdc.toml --record"``), so that it wrote the flow's layout's figures instead of comparing them with release 1.3's rows. The flow's layout reached 9_final.gds at 15:31 and the crossing ECO at 15:41 (runs/images/final_a7c1ab4.png, the crossing ECO's final database).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 13:31 to 13:35
     - 38,194 synthesized cells (37,919 in release 1.3); die 2,540.16 x 1,164.24 um
   * - clock tree, global route
     - to 13:55
     - no overflow; setup -0.379 ns before repair, -0.064 ns after
   * - detailed route
     - to 14:18
     - 0 violations
   * - clock ECO
     - to 14:23
     - 7 scheduled pins more than 0.15 ns from plan (worst 0.303 ns), 7 edits; no SRAM pin early by more than 0.15 ns
   * - four repair rounds
     - 14:23 to 15:29
     - setup before each round -0.774, -0.560, -0.122 and -0.232 ns; 2,923, 729, 233 and 27 nets routed again; the fourth round delayed one register's clock
   * - crossing ECO
     - to 15:41
     - 22 nets routed again

Sign-off of the flow's layout and of the crossing ECO failed the same three items, and every other check passed (bench 18 of 18, coverage, mutants, gatesim 24 of 24, equiv, rtl, crossings 14 of 14, constrained, exceptions, clocks 28 of 28, power, ir, drc, lvs, and frozen 7 of 7 on the ECO)::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.2663 ns (at least 0), gen_group[3].u_matcher.data_word[16]$_DFF_PN0_/Q to gen_group[3].u_matcher.gen_fifo[2].u_gate.u_cell/GATE; 2 of 17713 endpoints miss, by 0.3523 ns in all
    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst gen_group[3].u_l1_bank.u_sram.u_macro/A_ADDR[5] 0.8261 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_derandomizer.u_sram1.u_macro/B_DOUT[2] 68.15 fF (at most 64), u_derandomizer.u_sram1.u_macro/B_DOUT[5] 67.93 fF (at most 64)
    FAIL  goals        3 of 4 items passed
            fail die_area_um2: 2.9574e+06 (at most 2.945e+06)

The figures that the main configuration recorded: workload power 26.694 mW, cell area 911,940 um2, wire length 3,332,900 um, setup -0.2663 ns, hold +0.0385 ns, 52,038 timed endpoints, 31 exceptions over 17,616 endpoints. They were not committed to runs/signoff.csv, since the layout is not the release's.

On the crossing ECO's database model-check, assertion-checks, assertion-check-faults, bench-faults, xcheck, copy-check, scan-shift (8 chains), check-floorplan and antenna-strict passed. Two project checks failed. ``make measure``, which now reads sign-off's extraction of each corner, found clk_core's skew at 0.612 ns at slow in both modes and 27 scheduled registers outside their tolerance at slow, while every SRAM clock pin met its figure::

    miss: func slow clk_core: skew 0.612 ns over 0.6 ns
    miss: func slow: gen_group[3].u_matcher.data_addr[2]$_DFF_PN0_/CLK arrives +0.183 ns from the mean, plan +0.00 ns
    miss: func slow: gen_group[0].u_matcher.issue_addr[1]$_DFFE_PN0P_/CLK arrives -0.246 ns from the mean, plan +0.00 ns
    SKEW SCHEDULE CHECK FAILED: 27 misses

The 26 late registers are matcher registers of gen_group[3] at +0.152 to +0.183 ns, on leaf nets whose clock ECO correction was refused because the net before their driver already has 8 loads (FLW-0086). The SRAM clock pins lie at -0.925 to -1.045 ns at slow against -0.95, after the clock ECO took buffers out of the two derandomizer B_CLK branches on the scaled extraction. ``make crossing-window-faults`` failed because its premise no longer held: the flow's layout before the crossing ECO already keeps 0.287 ns of clk_bx to clk_core hold at typical, so the measurement failed only at fast (0.189 ns) where the check required both. The crossing ECO still added delay cells for the fast corner, and the crossing measurement passed on the ECO's database. The planted fault now requires the failure at fast only and reports typical, and on this build it then passed (``the measurement failed on the flow's layout at fast, as it must (typical: status 0)``).

The hand-off check stopped on the model's constraints::

    [ERROR FLW-0096] read_sdc build/quagga_tdc_eco/handoff_work/top_func_slow.sdc: [WARNING STA-0363] pin 'u_apb.u_config_acknowledge.first_stage$_DFF_PN0_/D' not found.

The crossing exceptions now name pins inside the block, and the top that instantiates the Liberty model has no such pins. 5e18b3b leaves commands on pins out of the model's constraints, since the model carries no path between them, and keeps them for the flat netlist. ``make handoff-check`` then passed on this build's crossing ECO: every view read back in both modes at every corner, and 3,000 port checks within 50 ps of flat timing (the largest departure 46 ps, trg_bcr setup at slow, against 4 ps in release 1.3). ``make handoff-check-faults`` still failed on each of its planted faults, as it must.

Causes and mends
----------------

Die area. The floorplan sized the core from the synthesized cell area of every build. The new netlist has 626,676 um2 of cells against 624,085 um2 at the RTL freeze, so the core grew to 2,520.96 x 1,149.12 um and the die past the frozen outline. 74ce675 keeps the frozen core of 2,518.56 x 1,145.34 um and reports the formula's core beside it, and the floorplan check now requires the frozen core. On this build's placed database the check reports ``utilization: core 2520.96 x 1149.12 um, the frozen outline has 2518.56 x 1145.34 um`` and fails, and on release 1.3's it passes. The starting utilization becomes 53.1%.

Clock-gate enables. The worst path ends at the enable of a matcher output FIFO gate, whose clock pin the clock reaches at 0.686 ns at slow, against 2.229 ns at the register that launches the enable, because each gate is padded behind its output. The fourth round delayed only registers whose D pin missed setup, so the gate kept its miss. 74ce675 gave such a gate a buffer or delay cell in front of its clock pin, up to sg13g2_dlygate4sd3_1, which moves the registers behind the gate too, with the hold of their inputs left to the hold repair that follows. 0f6b082 instead moves the gate's padding buffers from behind its output to the front of its clock pin, one at a time and rewired in place, until the enable meets 0.1 ns or its hold would fall under 0.05 ns, so the registers behind the gate keep their clock.

SRAM pins. The fourth round ran no electrical repair, and the routes of the third round's buffers came back with the three SRAM pins over their limits. 74ce675 runs repair_design in the fourth round as in the others.

Trials of the new fourth round
------------------------------

Each version of the fourth round was run on a copy of this build's third-round database (8_eco3.odb), at six threads. Every trial sized up the same six clock buffers, inserted 13 buffers in 52 nets in the new electrical repair, and gave one register (gen_group[2].u_matcher.time_passed) a delayed clock. The clock figures below come from the project's scripts on the round's own extraction scaled 1.12 and 0.88, as the flow reads it, not from sign-off.

The version of 74ce675 delayed four clock gates of gen_group[3].u_matcher::

    gen_group[3].u_matcher.gen_fifo[2].u_gate.u_cell (34 registers): sg13g2_dlygate4sd3_1 delays its clock; setup -0.314 -> 0.196, hold 1.067 -> 0.857, registers 0.049 -> -0.376, launch 3.074 -> 2.538 ns
    gen_group[3].u_matcher.gen_fifo[1].u_gate.u_cell (34 registers): sg13g2_dlygate4sd3_1 delays its clock; setup -0.185 -> 0.296, hold 1.020 -> 0.838, registers 0.086 -> -0.212, launch 3.274 -> 2.781 ns

The hold repair that follows inserted 71 buffers at 84 endpoints and estimated +0.052 ns, with the new cells' nets on wire-load models (EST-0027). After 206 nets were routed again the round ended with setup met (0.000 ns) and hold at -0.159 ns at slow, on the scan input of gen_group[3].u_matcher.gen_fifo[2].entry_word[5] from gen_group[3].u_l1_bank.stage_word[15], with 1.28 ns between the two clock pins. The clock tree check failed: clk_core skew 1.401 ns and insertion delay 3.281 ns at slow, the latest pin being gen_fifo[2].entry_word[30] behind the delayed gate. A further ordinary repair round on that database brought hold to +0.021 ns and setup to -0.068 ns, from gen_group[3].u_matcher.fifo_count[0] into u_derandomizer.u_sram0.u_macro.

The version of 0f6b082 moved padding instead::

    gen_group[3].u_matcher.gen_fifo[2].u_gate.u_cell: 5 padding buffers moved in front of the clock pin; enable setup -0.314 -> 0.207, hold 1.067 -> 0.862 ns
    gen_group[3].u_matcher.gen_fifo[1].u_gate.u_cell: 4 padding buffers moved in front of the clock pin; enable setup -0.185 -> 0.188, hold 1.020 -> 0.896 ns
    gen_group[3].u_matcher.gen_fifo[0].u_gate.u_cell: 2 padding buffers moved in front of the clock pin; enable setup -0.033 -> 0.124, hold 0.920 -> 0.899 ns
    gen_group[3].u_matcher.gen_fifo[3].u_gate.u_cell: 2 padding buffers moved in front of the clock pin; enable setup -0.006 -> 0.172, hold 0.989 -> 0.942 ns

It inserted 11 hold buffers and routed 99 nets again, and ended with setup 0.000 ns and hold +0.040 ns. The clock tree check passed (clk_core skew 0.575 ns and insertion delay 2.455 ns at slow, 0.343 and 1.530 ns at typical). The skew schedule check still failed on 27 registers, the same matcher registers as in the build, so the round neither causes nor mends those misses.

Builds of 74ce675 and 0f6b082
-----------------------------

One ``make signoff`` on a clean clone of 74ce675 with an empty build folder was started at 15:50, again with ``--record`` on the main configuration, and was stopped at 17:03 in its first repair round, once the trial had shown its clock-gate mend to break the skew limit. The same clone was then moved to 0f6b082 and ``make signoff`` started again in the same build folder at 17:03. The stages up to detailed routing, whose inputs had not changed, were kept, and every stage from the clock ECO on ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 15:50 to 15:56
     - frozen outline: core 2,518.56 x 1,145.34 um, die 2,537.76 x 1,160.46 um, starting utilization 53.1%
   * - clock tree, global and detailed route
     - to 16:39
     - no overflow, 0 violations
   * - clock ECO (0f6b082 from here)
     - 17:03 to 17:08
     - 5 scheduled pins more than 0.15 ns from plan (worst 0.236 ns), 4 edits; two late leaves refused (FLW-0083)
   * - four repair rounds
     - 17:08 to 18:17
     - setup before each round -1.311, -1.045, -0.368 and -0.023 ns; 2,792, 678, 166 and 76 nets routed again; the fourth round delayed two registers' clocks and moved no clock gate's padding; -0.029 ns after it on the flow's extraction
   * - finishing
     - to 18:19
     -

Sign-off of the flow's layout (main configuration, ``--record``)::

    OPEN  electrical   ...
            fail slew/func/slow_1p08V_125C: 3 pins over; worst gen_group[3].u_l1_bank.u_sram.u_macro/B_ADDR[2] 0.7559 ns (at most 0.5952), gen_group[3].u_l1_bank.u_sram.u_macro/B_ADDR[4] 0.7395 ns (at most 0.5952)
    OPEN  slack        ...
            fail setup/func/slow_1p08V_125C: -0.029002 ns (at least 0), gen_group[3].u_matcher.queue_following[1]$_DFFE_PN0P_/Q to gen_group[3].u_matcher.current_wrap$_DFF_PN0_/D; 1 of 17713 endpoints miss, by 0.029 ns in all
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/*: nothing fails under the pending row quagga_tdc:goals: remove the row
    SIGNOFF FAIL quagga_tdc (not signed off): 26 passed; failed: goals; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The frozen outline met the die-area goal (2,944,969 um2), and the goals check failed only on the pending row of the build of a7c1ab4, which the checkout of 0f6b082 still carried. Every other check passed, drc (2,917 s) and lvs among them. The recorded figures: workload power 26.431 mW, cell area 905,344 um2, wire length 3,272,540 um, setup -0.029 ns, hold +0.050 ns, 52,031 timed endpoints, 31 exceptions over 17,602 endpoints. They are committed as the flow's layout's rows of runs/signoff.csv, since the flow's stages of the present code are those of 0f6b082.

The fourth round's electrical repair did not hold the SRAM pins of gen_group[3]: the B_ADDR nets of that bank came back from the reroute over the limit, as A_ADDR[5] and the derandomizer's B_DOUT pins had in the build of a7c1ab4. No clock gate's enable missed setup in this layout, so the padding move made no edit. The crossing ECO, its sign-off run, the project checks and the hand-off of this build had not ended when this record was written.

The rest of the build of 0f6b082
--------------------------------

The crossing ECO added delay cells at the clk_bx registers and routed 26 nets again. Its sign-off run ended OPEN on the same setup endpoint (-0.029 ns) and the same three SRAM pins, with every other check passed. Of the project checks on its database, model-check, assertion-checks and their faults, bench-faults, xcheck, copy-check, scan-shift and check-floorplan passed, and three failed:

- ``make antenna-strict``: 10 violations, Ant.b from Metal3 to TopMetal2 on two gate polygons inside gen_group[3]'s SRAM. They belong to the input flop behind A_ADDR[0] (net22751). That net leaves the pin on Metal2, runs about 300 um east on Metal3 to its sg13g2_buf_4, and meets its diode sram_diode_1320 only through Metal4, so at Metal3 the cumulative ratio is 0.91 + 48.75 + 163.6 = 213 against 200. check_antennas and the kit's deck count the diode and pass the net.
- ``make measure``: clk_core skew 0.441 ns and insertion delay 2.133 ns at slow (within limits), every SRAM clock pin within its tolerance, and three scheduled registers outside it: gen_group[2].u_matcher.head_ptr[0] at -0.210 ns, gen_group[3].u_matcher.head_ptr[8] at +0.194 ns and gen_group[3].u_matcher.fetch_ptr[8] at +0.199 ns. The clock ECO had refused the two late leaves (FLW-0083, their driver's stage would take them too early), and the repair rounds moved the clock of the early one.
- ``make crossing-window-faults``: the clone of 0f6b082 still carried the planted fault's old premise, mended in c4adbed.

The hand-off had not ended when the session stopped, so this layout has no hand-off figures.

Closing round
-------------

The fourth round repairs on estimates for its new cells and then reroutes them, and in two builds its repair of the SRAM address nets of gen_group[3] came back over the limit. f7dce25 adds a last routed stage, flow/close.tcl (8_eco4 to 8_eco), whose edits are local enough for the extraction before them to predict their result:

- a scheduled register more than 0.1 ns late at slow and fast is hung on the net before its leaf buffer, where that net has fewer than 8 loads and the register keeps 0.05 ns of setup and of hold on the paths that it launches; one more than 0.1 ns early gets a buffer or delay cell at its clock pin, the size that brings it nearest its plan with 0.05 ns of hold and launch setup;
- each driver of an SRAM input over 0.45 ns of slew at slow takes the next buffer size until the pin is under 0.45 ns;
- setup is repaired by cell sizes alone (repair_timing without buffering, cloning, pin swaps or buffer removal), and hold as in the rounds;
- flow/sram_diodes.tcl sums each SRAM input's metal ratio as the stricter deck does, from the routed wires and the SRAM LEF's gate and partial metal areas, until a diode or the driver joins; an input at 150 or more (three quarters of 200, since the wire areas come from centre lines) takes the nearest diode of a net whose own driver reaches its pin below Metal3, and that net takes the far diode.

The estimate for net22751 is 216 against the deck's 213, and the next highest SRAM input reads 181 before the swap. Every database of the 0f6b082 build lists net22751 alone.

Trials of the closing round
---------------------------

Each trial started from the 0f6b082 build's fourth-round database (8_eco4.odb) at eight threads, on the flow's extraction scaled as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edits
     - Nets routed again
     - Result
   * - threshold 0.075 ns, no diode swap
     - 14 scheduled registers moved, 4 SRAM input drivers and 2 cells sized
     - 24
     - setup met, hold +0.041 ns, no SRAM input over 0.45 ns
   * - threshold 0.1 ns, no diode swap (f7dce25 with empty diode procedures)
     - 3 scheduled registers moved, 4 drivers and 2 cells sized
     - 18
     - the same; the build below
   * - f7dce25
     - the same, and net22751 takes sram_diode_1370 (19.0 um from its pin), net649 (A_BIST_MEN, tied low) takes sram_diode_1320
     - 20
     - 0 router violations, setup met, hold +0.041 ns, no SRAM input over 0.45 ns or near the antenna ratio

The first threshold moved eleven registers that lay 0.075 to 0.088 ns from plan, within the tolerance, to about 0.06 ns on the other side, so 0.1 ns was kept. The drivers that were sized::

    gen_group[3].u_l1_bank.u_sram.u_macro/B_ADDR[2]: slew 0.756 -> 0.415 ns at slow, place16021 sg13g2_buf_2 -> sg13g2_buf_4
    gen_group[3].u_l1_bank.u_sram.u_macro/B_ADDR[4]: slew 0.739 -> 0.406 ns at slow, place16023 sg13g2_buf_2 -> sg13g2_buf_4
    gen_group[3].u_l1_bank.u_sram.u_macro/A_ADDR[6]: slew 0.676 -> 0.373 ns at slow, place19409 sg13g2_buf_2 -> sg13g2_buf_4
    gen_group[3].u_l1_bank.u_sram.u_macro/B_ADDR[7]: slew 0.580 -> 0.376 ns at slow, place16025 sg13g2_buf_4 -> sg13g2_buf_8

The stricter deck on the whole GDS of the third trial's flow's layout (finished and streamed as the flow does, four threads, 15 minutes) reported no violation. On a clip around gen_group[3]'s SRAM it had reported the same 10 violations on the original GDS and none on the mended one.

Closing round in the folder of the 0f6b082 build
------------------------------------------------

The clone of 0f6b082 was moved to a43c6bc with f7dce25's flow/backend.mk and flow/close.tcl and empty diode procedures, and the fourth round's files were renamed to 8_eco4 with their stamp, so that only the closing round and the stages after it ran. ``make signoff`` with ``--record`` on the main configuration started at 20:27.

Sign-off of both configurations passed every check but slack and electrical, and those two failed only on their pending rows, which nothing failed under any more::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row quagga_tdc:electrical: remove the row
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row quagga_tdc:slack: remove the row
    figures: ... cell_area_um2=9.0539e+05 wire_length_um=3.2714e+06 power_mw=26.437 period_ns=8.3167 setup_slack_ns=0.11804 hold_slack_ns=0.041217 timed_endpoints=52031 exceptions=31 excepted_endpoints=17602 max_delays_ns=58.317

drc and lvs passed on both. The main configuration's figures are the flow's layout's rows of runs/signoff.csv from 8b6310f on, since setup moved by 0.147 ns from the rows of the 0f6b082 build, near the record check's 2% of the period (0.166 ns).

``make measure`` on the crossing ECO passed: clk_core skew 0.486 ns and insertion delay 2.178 ns at slow, every scheduled register within 0.15 ns (the matcher groups at -0.046 to +0.094 ns), every SRAM clock pin within its tolerance. The skew rose by 0.045 ns from the 0f6b082 build. model-check, the assertion checks and their faults, bench-faults, xcheck, copy-check, scan-shift, check-floorplan and crossing-window-faults passed. antenna-strict failed with the same 10 violations, since the diode swap was not in this run. The hand-off views read back in both modes at every corner, and 3,000 port checks lay within 50 ps of flat timing, the largest departure 43 ps (trg_bcr setup at slow; its cause was not investigated). The crossing measurement passed, with clk_bx to clk_core hold 0.945, 0.556 and 0.347 ns at slow, typical and fast.

Release build of 8b6310f
------------------------

One ``make signoff`` on a clean clone of 8b6310f with an empty build folder, started at 21:19, with no option: the main configuration was held to the rows of runs/signoff.csv and the ECO configuration recorded its own (runs/images/final_8b6310f.png, the crossing ECO's final database). Every database up to the closing round's (8_route, 8_clock, 8_eco1 to 8_eco4, and 8_eco) was byte for byte the one of the folder of the 0f6b082 build and of the third trial above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 21:19 to 21:24
     - 38,194 synthesized cells; starting utilization 53.1%
   * - clock tree, global and detailed route
     - to 22:12
     - no overflow, 0 violations
   * - clock ECO
     - to 22:18
     - 5 scheduled pins more than 0.15 ns from plan, 4 edits, two late leaves refused (FLW-0083)
   * - four repair rounds
     - 22:18 to 23:29
     - setup before each round -1.311, -1.045, -0.368 and -0.023 ns; 2,792, 678, 166 and 76 nets routed again
   * - closing round
     - to 23:37
     - 3 scheduled registers moved, 4 SRAM input drivers and 2 cells sized, one diode swap, 20 nets routed again; setup met, hold +0.041 ns on the flow's extraction
   * - crossing ECO
     - to 23:49
     - 13 delay cells, 26 nets routed again
   * - sign-off of both configurations
     - to 00:42
     - SIGNOFF PASS, SIGNOFF PASS

::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS quagga_tdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quagga_tdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

On the crossing ECO: setup +0.118 ns at slow (func), hold +0.156, +0.090 and +0.041 ns at slow, typical and fast, workload power 26.437 mW (clock network 9.171 mW), the worst SRAM input slew 0.437 ns against 0.595 and load 43.36 fF against 64, clock pin slew 112.9 ps at typical, static IR drop 0.042%, drc 0, lvs clean. The figures that the ECO configuration recorded are its rows of runs/signoff.csv.

The project checks passed on the ECO's final database: model-check, assertion-checks (12 runs), assertion-check-faults, bench-faults, xcheck, copy-check (36 resets), scan-shift (8 chains), check-floorplan (hit input registers at most 32.1 um from their pins), antenna-strict (no violation), crossing-window-faults (the measurement failed on the flow's layout at fast, as it must), and ``make measure``: clk_core skew 0.486 ns and insertion delay 2.178 ns at slow, every scheduled pin within 150 ps of its plan (SRAM pins -0.953 to -1.061 ns at slow against -0.95, matcher registers -0.046 to +0.094 ns), hold buffers 0.95% of the standard-cell area.

The hand-off views were written from the ECO's final database and read back in both modes at every corner, the GDS check passed, and 3,000 port checks lay within 50 ps of flat timing. The largest departure is 43 ps, trg_bcr setup at slow (flat -0.209 ns, model -0.166 ns); its cause was not investigated. The crossing measurement passed, with clk_bx to clk_core hold 0.945, 0.556 and 0.347 ns and setup 2.536, 4.707 and 5.917 ns at slow, typical and fast. ``make signoff`` ended at 01:27 with exit status 0.

The commands of ``make clock-image`` (scripts/clock_tree_image.tcl and scripts/clock_tree_image.py), run after the build on the flow's final database in the release build folder, drew runs/images/clock_tree_8b6310f.png: 2,538 clk_core nets, all routed; 141 branch, 27,445 leaf and 132 trunk segments. runs/images/crossing_cells_8b6310f.png is the build's own close view of the crossing ECO's 13 delay cells (drawn in ``make signoff`` by the rule of ``make crossing-image``).

Still open after the release: the hand-off's 43 ps departure at trg_bcr, the closing round's thresholds, which are margins and not derived, and the weaknesses that the design review lists.

