Quagga-TDC design review
========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across clock boundaries and corners, and the hazards of the data path. Only faults that could be shown with a failing case were kept. The first review gave rows R1 to R11. A second review of the revised plan, aimed at the L1 retirement, pairing, framing and reset rules, gave rows S1 to S5. Each fix stands in the Quagga-TDC specification or the interface document.

Severity is high for a fault that loses or corrupts data without a flag, or that misses an exit criterion, and medium for one that fails a measurement or leaves too little margin.

Runs named in the table are runs of the top-level testbench. Model cases are the hand-worked cases in tests/cases, checked against the reference model by ``python3 model/test_model.py``, which also checks the retirement rule for S2 and S3. A status of "not yet run" means that the run does not exist yet, or has not been recorded in runs/.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 30 15 12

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
     - orbit run; model case r1_orbit
     - model case passes; run not yet run
   * - R2
     - Searches consumed L1 words. For two accepts 15 cycles apart, with windows [T-300, T-180] and [T-285, T-165], the second search resumed at the word T-170 where the first had stopped and lost T-250 and T-200. A short pulse that leads after a long one is written first, and a search that stopped on it never saw the long one.
     - high
     - Every search starts at the bank head and consumes nothing. It stops only on a word later than the window end plus D, or at the write pointer once that time has passed.
     - overlap run; model case r2_overlap
     - model case passes; run not yet run
   * - R3
     - Stale words and time aliasing. With 100 us between accepts the idle matcher kept words three coarse laps old, which then fell inside a later window or looked later than it and stopped the search. At 8 M hits/s the ring overtook the matcher, and equal 9-bit pointers read as empty.
     - high
     - Head words are retired by age (refined by S2 and S3), and offset + width + D stays below 2,048 cycles. Pointers carry a wrap bit, and a hit that finds the bank full is dropped, counted and flagged, so the ring never laps.
     - gap_full run; triggerless run
     - not yet run
   * - R4
     - A reset of one side left the derandomizer inconsistent. rst_core_n alone, with 300 words queued, cleared the write pointer asynchronously, four Gray bits changed at once, and the readout could see 1,448 words and send stale ones. rst_ro_n alone made the readout send 600 words a second time.
     - high
     - Either reset starts a derandomizer reset, synchronized into both clocks, which clears both pointers and their synchronizers. The frame in progress is dropped and counted in FRAMES_DROPPED (refined by S5).
     - reset_core, reset_ro, reset_apb and reset_min runs
     - not yet run
   * - R5
     - A dropped edge record mis-paired edges without a flag. A ringing channel filled its edge FIFO, L(14) was stored, T(14) to L(16) were dropped, and T(16) was paired with L(14) into a hit of 208 bins with the flag clear.
     - high
     - The next record stored after a drop carries the lost flag, which closes the pending leading edge as a flagged hit with code 1. The dropped edges are counted in EDGES_LOST and flagged in the next trailer.
     - overload run; model case r5_lost_edge
     - model case passes; run not yet run
   * - R6
     - A hit needs a leading and a trailing record, so a pairing unit that takes one record per cycle gives half a hit per cycle. A group offered one hit per cycle filled its 32 edge-FIFO entries in about 32 cycles.
     - medium
     - In each cycle the pairing unit takes one record that closes a hit and one leading-only record from another channel.
     - group_rate run (one hit per cycle in a group for 1,000 cycles, no loss)
     - not yet run
   * - R7
     - In the sustained workload the derandomizer never empties, so each queued word ahead of the first match adds about three core cycles at ro_valid. The latency figure then fails although the design meets the 10-cycle bound.
     - medium
     - Only accepts that find the derandomizer and the readout empty count toward the figure, and the workload has a phase of isolated accepts beside its sustained phase.
     - workload run, latency phase (FIGURE l1a_latency_cycles)
     - not yet run
   * - R8
     - The cell estimate is about 19,000 at an edge-FIFO depth of 4 and 22,000 at 6, and 30,000 would need a depth of 12 or 13.
     - high
     - None to the sizing rule, because the depth range is fixed. Depths 2, 4 and 6 are synthesized, the default is set to the one nearest 30,000 cells, and the planned size is corrected to the measured count. Nothing is padded or cut.
     - trial syntheses at depths 2, 4 and 6 (runs/ records)
     - not yet run
   * - R9
     - The outline did not follow from the cell count. At 19,000 cells the formula gives a core of 2,366 by 1,075 um, while three macro columns with 120 um gaps need 2,296.5 um, which leaves 35 um on each side.
     - medium
     - The outer macro columns stand flush with the west and east core edges. When the formula gives a core narrower than 2,300 um, the macro row sets the width and the specification states the utilization that results.
     - first floorplan; floorplan check script (runs/ records)
     - not yet run
   * - R10
     - An offset made of skipped buffers and wire shrinks to 0.45 to 0.6 of its value at the fast corner, so a pin planned 1.0 ns early at slow is 0.4 to 0.55 ns away from a single-figure plan at fast.
     - medium
     - The skew schedule gives each pin's offset at the slow and at the fast corner, and hold budgets use the fast figure.
     - scheduled-arrival script at both corners on the routed design
     - not yet run
   * - R11
     - SRAM hold was understated. At realistic clock transitions DIN needs 1.07 ns and ADDR 1.00 ns of hold at slow, against 0.36 ns clock to output of a scan flop, so a 0.6 ns early SRAM clock leaves every input 0.08 to 0.18 ns short.
     - medium
     - SRAM clock pins are placed 0.9 to 1.0 ns early at slow, and inputs that still miss hold get delay cells from the hold-buffer budget.
     - sign-off hold at slow and fast on the routed design; hold-buffer area script
     - not yet run
   * - S1
     - A leading edge whose trailing edge is lost enters the bank thousands of cycles late. With offset 300, width 60, D of 60 and a hit every 50 cycles, the lead at 100 is pending, its trailing edge finds the edge FIFO full, and the next edge of the channel, at 2,400, carries the lost flag and closes the hit. Time 100 is then written at 2,400, looks like a future time modulo 4,096, searches stop on it and retirement stays a lap late.
     - high
     - A pending leading edge is closed with code 3 once its coarse age reaches 20 cycles while its edge FIFO is empty, and a trailing edge that arrives later is discarded. D includes this wait.
     - review_cases run; model case s1_late_lead
     - model case passes; run not yet run
   * - S2
     - Head words were not retired during a search, so a stalled readout aged them past the modular range (a search open for 3,000 cycles while the derandomizer is full).
     - high
     - Retirement runs during searches and stalls. A search still open when its accept is 768 cycles old is ended with error bit 15 set, so no retained word is more than 1,891 cycles old.
     - review_cases run; model retention check of a stalled search
     - model check passes; run not yet run
   * - S3
     - Retirement by present age discards hits that a queued accept still needs. With accepts at 1,000 and 1,003, a hit at 730 and the derandomizer full, the hit is retired before the second accept's search reads it.
     - high
     - The retirement reference is the window start of the oldest accept that the bank has not finished.
     - review_cases run; model case s3_queued_accepts and retention check
     - model case passes; run not yet run
   * - S4
     - A frame gave no way to relate hit times to the triggering bunch, because hit times count a free-running 12-bit coarse count and the header carries only the event and bunch ID.
     - high
     - The trailer carries the accept's 12-bit coarse stamp. A strobe sampled at the clk_core edge that coincides with the capturing clk_bx edge has the same coarse time as the stamp.
     - review_cases run; model case s4_stamp
     - model case passes; run not yet run
   * - S5
     - One domain's reset asynchronously cleared a pointer that feeds running logic in the other domain. rst_ro_n alone cleared the clk_core write pointer while the packer was running.
     - high
     - The derandomizer reset is synchronized into each clock on assertion and on release. Each side stops first and clears its pointer only once both sides have stopped. The minimum reset length is 250 ns.
     - reset_min, reset_ro and reset_core runs
     - not yet run
