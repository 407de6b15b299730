Release 1.4 builds
==================

Release 1.4 carries the mends of the run record Faults of release 1.3 (code a7c1ab4) into a new layout. Its first build, of a7c1ab4, ended SIGNOFF FAIL on both configurations, on the clock gates' enables, three SRAM pins and the die area. 74ce675 mends the three causes, and 0f6b082 replaces its mend of the clock gates, which a trial showed to break the clock tree's skew. The build of 0f6b082 had not ended when this record was written.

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

