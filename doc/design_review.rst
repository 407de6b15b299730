Quagga-TDC design review
========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across clock boundaries and corners, and the hazards of the data path. Only faults that could be shown with a failing case were kept. The first review gave rows R1 to R11. A second review of the revised plan, aimed at the L1 retirement, pairing, framing and reset rules, gave rows S1 to S5. Rows W1 and W2 are the two weaknesses that release 1.2 left open and release 1.2.1 specified and tested, and row W3 is a fault of the testbench found on the way. Rows X1 to X5 are five faults of release 1.3, mended in release 1.4 (run record Faults of release 1.3). Each fix stands in the Quagga-TDC specification or the interface document.

Severity is high for a fault that loses or corrupts data without a flag, or that misses an exit criterion, and medium for one that fails a measurement or leaves too little margin.

Runs named in the table are runs of the top-level testbench, each selected by its test name (the orbit run is +test=orbit) and all run by ``signoff run signoff/quagga_tdc.toml --only bench``. A run passes when it ends with BENCH PASS. Model cases are the hand-worked cases in tests/cases, checked against the reference model by ``python3 model/test_model.py``, which also checks the retirement rule for S2 and S3. Rows R8 to R11 are covered by flow runs and project scripts, whose results are kept as run records in runs/. The status gives the result and the commit at which it was obtained. A failing case that no run reproduces is stated as such, even where the runs that come closest pass.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 25 6 23 22 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A bunch counter reset cleared the coarse count. With an orbit of 3,564 bunches (10,692 core cycles) the count read 2,499 when it was cleared, so a pulse leading at 2,495 and trailing six cycles later measured 1,602 cycles, and a window placed after the reset missed hits stamped before it, with no error.
     - high
     - The coarse count runs free and only rst_core_n clears it. trg_bcr clears the bunch ID alone, each accept is stamped with the coarse count, and every time compare is modular.
     - orbit run (three bunch counter resets 3,564 bunches apart under traffic on every channel, with accepts at the last two, one bunch either side of each, and 90 and 100 bunches after each, so that pulses and windows straddle the resets); model case r1_orbit
     - Run passes (commit fab18d0). Model case passes.
   * - R2
     - Searches consumed L1 words. For two accepts 15 cycles apart, with windows [T-300, T-180] and [T-285, T-165], the second search resumed at the word T-170 where the first had stopped and lost T-250 and T-200. A short pulse that leads after a long one is written first, and a search that stopped on it never saw the long one.
     - high
     - Every search starts at the bank head and consumes nothing. It stops only on a word later than the window end plus D, or at the write pointer once that time has passed.
     - overlap run (first phase with windows [T-300, T-180] for accepts five bunches apart and then one bunch apart, later phases with offsets of 20 and 1,000; each window holds a long pulse and a short one leading one to three cycles after it, which is written first); model case r2_overlap
     - Run passes (commit fab18d0). Model case passes.
   * - R3
     - Stale words and time aliasing. With 100 us between accepts the idle matcher kept words three coarse laps old, which then fell inside a later window or looked later than it and stopped the search. At 8 M hits/s the ring overtook the matcher, and equal 9-bit pointers read as empty.
     - high
     - Head words are retired by age (refined by S2 and S3), and offset + width + D stays below 2,048 cycles. Pointers carry a wrap bit, and a hit that finds the bank full is dropped, counted and flagged, so the ring never laps.
     - gap_overflow run (steady hits with 100 us between accepts, then bank 0 at one hit per cycle with an offset of 1,023 in triggered mode, then in triggerless mode with the readout stalled)
     - Run passes (commit fab18d0). Bank 0 overflows in both modes (388 and 386 hits dropped). The triggered drops are counted exactly and flagged in a trailer.
   * - R4
     - A reset of one side left the derandomizer inconsistent. rst_core_n alone, with 300 words queued, cleared the write pointer asynchronously, four Gray bits changed at once, and the readout could see 1,448 words and send stale ones. rst_ro_n alone made the readout send 600 words a second time.
     - high
     - Either reset starts a derandomizer reset, synchronized into both clocks, which clears both pointers and their synchronizers. The frame in progress is dropped and counted in FRAMES_DROPPED (refined by S5).
     - reset_core_apb run, rst_core_n part (rst_core_n alone while a frame is read out, and at 250 ns while every bank writes a hit per cycle, with a strobe and an accept in the first cycle after); until release 1.2 the reset_core run; reset_ro run (rst_ro_n alone during a frame, and at 250 ns after a readout stall has queued a backlog, with ro_ready from the first cycle after); reset_sweep run (each reset at 250 ns in eight phases of a derandomizer word transfer or a configuration copy, one reset within about 25 ns of the other, and all three together)
     - Runs pass (commit fab18d0). rst_ro_n alone meets a backlog of several hundred words, but rst_core_n alone is applied only with a few words queued, never with a backlog like the 300 words of the failing case.
   * - R5
     - A dropped edge record mis-paired edges without a flag. A ringing channel filled its edge FIFO, L(14) was stored, T(14) to L(16) were dropped, and T(16) was paired with L(14) into a hit of 208 bins with the flag clear.
     - high
     - The next record stored after a drop carries the lost flag, which closes the pending leading edge as a flagged hit with code 1. The dropped edges are counted in EDGES_LOST and flagged in the next trailer.
     - ringing run (channel 9 rings for 300 cycles in triggerless mode and 200 in triggered mode, then every channel for 16 cycles; each hit of channel 9 must be exact or flagged and agree with EDGES_LOST); review_cases run (group 3 rings); model case r5_lost_edge
     - Runs pass (commit fab18d0), with 118 edges of channel 9 lost and every hit explained. Model case passes.
   * - R6
     - A hit needs a leading and a trailing record, so a pairing unit that takes one record per cycle gives half a hit per cycle. A group offered one hit per cycle filled its 32 edge-FIFO entries in about 32 cycles.
     - medium
     - In each cycle the pairing unit takes one record that closes a hit and one leading-only record from another channel.
     - rate run, first phase (group 2 at one hit per cycle for 1,000 cycles, one window inside the burst and one after it, with EDGES_LOST and HITS_DROPPED at zero); until release 1.2 the group_rate run
     - Run passes (commit fab18d0, and as the rate run's first phase at 685d864). The rate that a bank sustains under repeated searches is row W1.
   * - R7
     - In the sustained workload the derandomizer never empties, so each queued word ahead of the first match adds about three core cycles at ro_valid. The latency figure then fails although the design meets the 10-cycle bound.
     - medium
     - Only accepts that find the derandomizer and the readout empty count toward the figure, and the workload has a phase of isolated accepts beside its sustained phase.
     - workload run, isolated-accept phase after the sustained phase (FIGURE l1a_latency_cycles from 12 accepts, each made after the readout has drained)
     - Run passes (commit fab18d0) with a latency of 8 cycles against the limit of 10, and 40.08 M words/s in the sustained phase.
   * - R8
     - The cell estimate is about 19,000 at an edge-FIFO depth of 4 and 22,000 at 6, and 30,000 would need a depth of 12 or 13.
     - high
     - None to the sizing rule, because the depth range is fixed. Depths 2, 4 and 6 are synthesized, the default is set to the one nearest 30,000 cells, and the planned size is corrected to the measured count. Nothing is padded or cut.
     - trial syntheses at depths 2, 4 and 6 (run record Trial syntheses at three edge FIFO depths)
     - Recorded at commit ec0dd1e. Depths 2, 4 and 6 gave 25,164, 31,118 and 35,051 logic cells, and depth 4 is the default.
   * - R9
     - The outline did not follow from the cell count. At 19,000 cells the formula gives a core of 2,366 by 1,075 um, while three macro columns with 120 um gaps need 2,296.5 um, which leaves 35 um on each side.
     - medium
     - The outer macro columns stand flush with the west and east core edges. When the formula gives a core narrower than 2,300 um, the macro row sets the width and the specification states the utilization that results.
     - first floorplan and placement with the floorplan check script (run record First placements, depth 4)
     - Recorded at commit bc7f5c0. The core is 2,518.56 by 1,145.34 um at a starting utilization of 53.0%, wider than 2,300 um, and the floorplan check passed.
   * - R10
     - An offset made of skipped buffers and wire shrinks to 0.45 to 0.6 of its value at the fast corner, so a pin planned 1.0 ns early at slow is 0.4 to 0.55 ns away from a single-figure plan at fast.
     - medium
     - The skew schedule gives each pin's offset at the slow and at the fast corner, and hold budgets use the fast figure.
     - scheduled-arrival script at both corners on the routed design
     - Passes on the routed design of e075c21, the release 1.3 build, whose one ``make signoff`` from a clean checkout ended SIGNOFF PASS: every scheduled pin lies within 150 ps of its figure at slow and at fast. The SRAM clock pins are -0.889 to -1.095 ns from the clock mean at slow against -0.95 and -0.407 to -0.493 ns at fast against -0.50, and the matcher registers -0.083 to +0.057 ns at slow and -0.056 to +0.002 ns at fast against 0 (the run record of release 1.3). It passed in the same way on the builds of 6bdd386 (release 1.1), 51f9159 and 0f6a7a5 (release 1.0) and on the ECO of 6075b0a (release 1.2). At b18747b, before the clock distribution was built from the floorplan, 690 pins missed.
   * - R11
     - SRAM hold was understated. At realistic clock transitions DIN needs 1.07 ns and ADDR 1.00 ns of hold at slow, against 0.36 ns clock to output of a scan flop, so a 0.6 ns early SRAM clock leaves every input 0.08 to 0.18 ns short.
     - medium
     - SRAM clock pins are placed 0.9 to 1.0 ns early at slow, and inputs that still miss hold get delay cells from the hold-buffer budget.
     - sign-off hold at slow and fast on the routed design; hold-buffer area script
     - Passes on the routed design of e075c21, the release 1.3 build: sign-off hold is met at slow, typical and fast (+0.090, +0.066 and +0.016 ns), SRAM inputs included, with hold buffers at 0.96% of standard-cell area (532 buffers, 17 of them crossing delay cells). The SRAM clock pins are 0.889 to 1.095 ns early at slow (the run record of release 1.3). Release 1.1 (6bdd386) passed with +0.163, +0.117 and +0.050 ns and 0.98%.
   * - S1
     - A leading edge whose trailing edge is lost enters the bank thousands of cycles late. With offset 300, width 60, D of 60 and a hit every 50 cycles, the lead at 100 is pending, its trailing edge finds the edge FIFO full, and the next edge of the channel, at 2,400, carries the lost flag and closes the hit. Time 100 is then written at 2,400, looks like a future time modulo 4,096, searches stop on it and retirement stays a lap late.
     - high
     - A pending leading edge whose coarse age has reached 20 cycles while its edge FIFO is empty is closed with code 3 through the closing slot, and a trailing edge that arrives after the close is discarded (Quagga-TDC interface, Hit word). D includes this wait.
     - ringing run (burst on every channel) and review_cases run (group 3 rings), in which leading edges whose trailing record was dropped are closed by the timeout; model case s1_late_lead
     - Runs pass (commit fab18d0). Model case passes. No run exercises the late word of the failing case yet. After a dropped trailing record the channel's next edge follows within about 220 cycles, or never (channel 9 at the end of the ringing run), and the testbench does not require the hits of an overloaded channel, so no run has a word written thousands of cycles late.
   * - S2
     - Head words were not retired during a search, so a stalled readout aged them past the modular range (a search open for 3,000 cycles while the derandomizer is full).
     - high
     - Retirement runs during searches and stalls. A search still open when its accept is 768 cycles old is ended with error bit 15 set, so no retained word is more than 1,891 cycles old.
     - review_cases run, stalled-readout phase (ro_ready low for 5,000 cycles with accepts every 12 to 20 bunches and bank 2 kept busy, so that searches reach the age limit with the derandomizer full and wait for room); model retention check of a stalled search
     - Run passes (commit fab18d0), with 8 frames ended at the age limit, 74 accepts dropped and no hit of bank 2 dropped. Model check passes.
   * - S3
     - Retirement by present age discards hits that a queued accept still needs. With accepts at 1,000 and 1,003, a hit at 730 and the derandomizer full, the hit is retired before the second accept's search reads it.
     - high
     - The retirement reference is the window start of the oldest accept that the bank has not finished.
     - review_cases run, full-derandomizer phase (two accepts one bunch apart while the derandomizer is full, the second window holding hits); model case s3_queued_accepts and retention check
     - Run passes (commit fab18d0), the first of the two accepts being received 27.5 us after its capture. Model case and check pass.
   * - S4
     - A frame gave no way to relate hit times to the triggering bunch, because hit times count a free-running 12-bit coarse count and the header carries only the event and bunch ID.
     - high
     - The trailer carries the accept's 12-bit coarse stamp. A strobe sampled at the clk_core edge that coincides with the capturing clk_bx edge has the same coarse time as the stamp.
     - review_cases run, first phase (windows [S, S] and [S-10, S-5] with strobes on each bound and one cycle outside it, at fine codes 0 and 31); model case s4_stamp
     - Run passes (commit fab18d0). Model case passes.
   * - S5
     - One domain's reset asynchronously cleared a pointer that feeds running logic in the other domain. rst_ro_n alone cleared the clk_core write pointer while the packer was running.
     - high
     - The derandomizer reset is synchronized into each clock on assertion and on release. Each side stops first and clears its pointer only once both sides have stopped. The minimum reset length is 250 ns.
     - reset_ro run (an accept whose frame is written while rst_ro_n alone is low); reset_sweep run (rst_ro_n alone at 250 ns in eight clk_ro phases after an accept, while the packer writes the frame, then rst_core_n alone, one after the other and all three together); reset_core_apb run
     - Runs pass (commit fab18d0).

   * - W1
     - A bank searched more than once during a burst had no stated rate. Retirement and the searches share port B one word per cycle, so at one hit per cycle the bank never shrinks and gains a word in every search cycle. With a window of offset 250 and width 100, one search brings the bank to about 450 words and a second one in the same burst overflows it, and neither document said what rate a bank holds or what the ports show above it.
     - medium
     - None to the design. The specification derives the envelope under l1_buffer (rA + T <= A and r(OFFSET + 2 RETIRE_MARGIN + T) + 1 <= 512, with T = max(r(WIDTH + D + 2) + 1, WIDTH + 2D + 2 - OFFSET)), and the interface document gives what the ports show above it. The model gives both bounds and runs the port cycle by cycle.
     - rate run (group 2 at half a hit per cycle with offset 900 and width 40, searched every 47 clk_bx cycles for 6,000 cycles, just inside the envelope, and every 46 clk_bx cycles for 10,000 cycles, just outside it); model check bank_envelope; planted fault matcher_search_no_retire (make bench-faults)
     - Run passes (commit 685d864): 36 searches inside with no hit lost, and 66 outside, over which HITS_DROPPED rose by 38, five of the dropped hits were found missing from frames, a later trailer carried bit 16, and no other counter moved. The model's port drops 0 and 36 hits in the same two bursts. The run fails on the planted fault.
   * - W2
     - The derandomizer samples the AND of the raw rst_core_n and rst_ro_n in u_run_core and u_run_ro. When one reset is released and the other asserted a few nanoseconds later, one synchronizer can take that short release while the other misses it, so the two sides leave and re-enter their holds at different times. The reset_sweep run made such gaps but did not check which side saw them.
     - medium
     - None to the design. The specification (Resets, One reset released as the other is asserted) shows that a side that takes the release alone moves no pointer and no word, so the ports show the same as for overlapping resets and no gap is needed between the two.
     - reset_release run (gap from 0 to 13.8 ns in steps of 0.3 ns in both orders, in mid-traffic, with frames, FRAMES_DROPPED and the first trailer checked after each pair and the count of one-sided releases taken from the clock edges); bound cover in derandomizer_checks (make assertion-checks); model check release_sweep; planted fault run_core_sticky (make bench-faults)
     - Run passes (commit 685d864) with 21 releases taken by clk_core alone and 5 by clk_ro alone, the synchronizers' cover giving the same counts. The run fails on the planted fault after a release that only clk_core took.
   * - W3
     - The testbench kept the old offset of every WINDOW write as possibly in force for ever, because the entry noted at the start of the write was never closed. After a run's first write of an offset of 250, every hit leading more than 250 cycles before its accept was optional, so a frame could miss it without a failure.
     - medium
     - The old offset is noted only when the write completes, with its end 1.6 us later.
     - every run that writes WINDOW (reset_core_apb, reset_sweep, overlap, gap_overflow, rate, reset_release, review_cases)
     - Fixed at 685d864, and every run passes with the fix. The rate run's windows at an offset of 900 were found complete only with it.
   * - X1
     - An aged accept retired against the OFFSET in force, not its own. With WINDOW at OFFSET 638, presetn brought OFFSET back to 300 while accept A (window start 2586) aged waiting for room, and the reference passed the window start 2646 of accept B queued behind it, whose frame then came out with no hit and no error bit. A WINDOW write that lowers OFFSET and a switch between the modes do the same.
     - high
     - An aged accept's reference start is its own start + age - EVENT_AGE_LIMIT, in the RTL, the reference model and the specification.
     - review_cases run, aged-accept phase (OFFSET 500 written down to 20 behind an accept aged by a stalled readout); model check aged_accept_offset
     - Run and model check pass (commit a7c1ab4). Both failed on release 1.3's matcher and model. The presetn and mode-switch cases are checked by the model only.
   * - X2
     - presetn cleared the pclk copy of the counters, so ACCEPTS read 0 in the first reads after presetn alone and the count only in later ones.
     - medium
     - The pclk copy has no asynchronous reset. It follows rst_core_n through the synchronizer u_apb.u_core_running and is cleared synchronously while that shows rst_core_n low.
     - reset_core_apb run (presetn held 270 ns, then six back-to-back reads of ACCEPTS after 41 accepts)
     - Run passes (commit a7c1ab4). It failed on release 1.3's apb_regs.
   * - X3
     - A reset asserted at the edge that took a copy's word could hand the other clock a word that mixed old and reset bits, since the two-phase request was cleared by the same reset and so became a new request. A WINDOW of OFFSET 0x0FF against the reset value 0x12C could reach clk_core as 0x1FF or 0x02C.
     - high
     - Both copies are four-phase, with the word taken one cycle before the request and a taken flag that the sender's reset clears, so a reset never makes a copy.
     - make copy-check (resets at 36 offsets around each copy edge, with mixed words injected into the reset-free word registers) and its planted fault (make copy-check-faults)
     - Check passes (commit a7c1ab4). It failed on release 1.3's apb_regs on both copies. It is a zero-delay model with an assumed aperture, not a timing proof.
   * - X4
     - The exceptions between asynchronous clocks covered whole clock pairs, so a new path between clk_core and clk_ro, or between pclk and clk_core, would have passed as a bounded path with no hold check.
     - medium
     - Each exception ends only at a synchronizer first stage or at a register that loads a qualified word.
     - make check-constraint-faults (six planted paths between those clocks, each required to be timed); sign-off's constrained and exceptions checks
     - Planted paths are timed (commit a7c1ab4). The fault case failed on release 1.3's constraints.
   * - X5
     - Insertion delay, skew and scheduled arrivals were measured, and the SRAM branches trimmed, on the nominal extraction at every corner, while sign-off reads the slow corner at 1.12 times the capacitance. On that reading u_derandomizer.u_sram0.u_macro/A_CLK of release 1.3's routed database lies 172 ps early against its plan, outside the 150 ps tolerance.
     - medium
     - make measure reads sign-off's extraction of each corner, and the clock ECO judges the pins on copies scaled as sign-off reads them and can move an early SRAM pin later by smaller branch buffers.
     - make measure in make signoff, after the sign-off run of the configuration that it measures; make measure-faults
     - make measure passes in make signoff on sign-off's extraction (commit 8b6310f): clk_core skew 0.486 ns and insertion delay 2.178 ns at slow, every scheduled pin within 150 ps of its plan (SRAM clock pins -0.953 to -1.061 ns at slow against -0.95, matcher registers -0.046 to +0.094 ns).

Known weaknesses
----------------

The rate run checks the envelope at one point, half a hit per cycle with offset 900 and width 40, from both sides. The other rows of the specification's table rest on the derivation and the model alone. The growth of a bank per accept above the envelope is not derived. The rate run's own windows miss the hits that it drops, so four wider windows after the burst read its last 700 cycles again, and the drops before that are seen only in HITS_DROPPED.

The reset_release run sweeps gaps up to 13.8 ns. Longer gaps, where both sides take the release and the case is that of one reset alone in mid-traffic, are made by reset_sweep. In the order rst_ro_n first, the following rst_core_n clears the counters, so FRAMES_DROPPED is checked at the ports only in the other order. That a side leaves its hold for one cycle and moves no pointer is not seen at the ports, and only the bound assertions write_clear and read_clear check the clears. The count of one-sided releases was not seen to fail on a run that makes none.

Release 1.3 closes setup on its new clock trees by delaying the clock of 32 registers in the last routed repair round. That round tests the hold of each delayed register's D pin only, and the scan input of gen_group[2].u_pairing.close_code[1] keeps 0.016 ns of hold at fast, which is the block's worst hold slack in sign-off. The clk_core skew at slow is 0.480 ns against the limit of 0.6 ns (0.330 ns in release 1.2.1), and u_derandomizer.u_sram0.u_macro/A_CLK lies 145 ps from its planned arrival at slow, against a tolerance of 150 ps. The flip-flops' own clock pins draw 12.5 mW, almost half of the workload power, and no register was gated in the RTL to reduce it.

Release 1.4 is signed off on the build of 8b6310f. Its earlier builds missed setup, SRAM pin limits and the die area, and on sign-off's extraction up to 27 scheduled matcher registers lay outside their tolerance. The fourth routed round's repair of the SRAM address nets did not survive their reroute in two builds, so a closing round of local edits (f7dce25) mends what the rounds leave (run record Release 1.4 builds). That round judges its edits on the flow's extraction and reroutes only the touched nets. Its thresholds, 0.1 ns from plan, 0.45 ns of slew at an SRAM input and an antenna ratio of 150, are margins chosen on this layout and not derived. The SRAM antenna estimate takes wire areas from centre lines (216 against the stricter deck's 213 on the one net that it mended). clk_core's skew at slow is 0.486 ns, up from 0.441 ns before the closing round moved three scheduled registers. The hand-off's largest departure from flat timing is 43 ps (trg_bcr setup at slow) against 50 ps, and its cause was not investigated. The review_cases run shows the aged-accept fault for a lowered OFFSET only, and the presetn and mode-switch cases rest on the model check. The copy check is a zero-delay simulation with an assumed aperture of 0.5 ns, not a timing proof. The pclk copy of the counters takes its value after power-up only from rst_core_n with pclk running.

The power estimates before routing in the run record Clock network power come from the project's own script with release 1.2.1's workload activity, placement parasitics and activity passed along the rebuilt clock trees. They sat 0.26 mW under sign-off's figure for release 1.2.1. In that script's session 768 pins of the final database take no activity and count as idle, while sign-off's own run annotates every pin, so its breakdowns of a signed-off layout sum sign-off's instance figures instead of its own.
