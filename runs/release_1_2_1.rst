Release 1.2.1 build and sign-off
================================

Release 1.2.1 adds to the specification the hit rate that an L1 bank sustains while it is searched again and again, and what a reset released next to the other reset's assertion does. The interface document gives what the ports show in both cases, the reference model predicts both, and two new testbench runs, rate and reset_release, check them. The RTL, the constraints and the flow are those of release 1.2, so the layout is release 1.2's.

The release build was made by one ``make signoff`` on a clean clone of 685d864 with an empty build folder, on the flow's thread counts, from 15:57 to 18:47 (2 hours 50 minutes). It built release 1.1 and the crossing ECO, ran the whole sign-off command on both configurations, every project check on the ECO's final database, the planted faults of the bound assertions and of the two new runs, the crossing measurement's planted fault on release 1.1, the hand-off and the crossing measurement. ``make signoff`` ended with status 0.

Both layouts are release 1.2's to the byte. Release 1.1's 5_dplace.def and 9_final.def have the checksums of the release 1.2 build (md5 8d5ae57d… and b9c54008…), and so has the ECO's 9_final.def (ebe3a564…). The final picture and the close view of the delay cells have the checksums of runs/images/final_6075b0a.png and crossing_cells_6075b0a.png, so no new picture is added.

The commits after 685d864 add only this record and the documents. ``make finish eco-finish`` on the last of them, 9f1ce69, in the release build folder, ran no command and ended with status 0.

Stages
------

Times are from the files' modification times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, scan, placement
     - 3 min (to 16:00)
     - 5_dplace.def as release 1.2
   * - clock tree, global route
     - 15 min
     - as release 1.2
   * - detailed route
     - 23 min
     - 0 violations
   * - clock ECO and three repair rounds
     - 51 min (16:38 to 17:29)
     - as release 1.2
   * - finishing
     - 1 min
     - 9_final.def as release 1.2 (17:31)
   * - crossing ECO and its finishing
     - 10 min
     - the ECO's 9_final.def as release 1.2 (17:41)
   * - sign-off command, release 1.1 configuration
     - 43 min (17:31 to 18:14)
     - SIGNOFF PASS (drc 2,540 s of it)
   * - sign-off command, ECO configuration
     - 41 min (17:41 to 18:22)
     - SIGNOFF PASS (drc 2,424 s of it)
   * - project checks on the ECO's database, beside the sign-off runs
     - model-check, assertion-checks, assertion-check-faults, bench-faults, xcheck, scan-shift, measure, check-floorplan, antenna-strict
     - all pass
   * - crossing measurement on release 1.1 (planted fault)
     - 2 min
     - failed at typical and fast, as it must
   * - hand-off, hand-off check, crossing measurement
     - 25 min (18:22 to 18:47)
     - all pass

The project checks gave the figures of release 1.2: scan shift through 8 of 8 chains, no control output unknown after reset, insertion delay, skew and the skew schedule within their limits at every corner, hold buffers 588 (9,589.1 um2, 1.00% of the standard-cell area), the floorplan rules and the stricter antenna deck with no violation. The hand-off comparison passed 3,000 port checks, the largest departure being 4 ps (trg_bcr setup at slow), and the crossing measurement gave hold slacks of 0.847, 0.484 and 0.305 ns and setup slacks of 2.729, 4.819 and 5.992 ns at slow, typical and fast.

Sign-off
--------

``signoff run signoff/quagga_tdc.toml`` (release 1.1) ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  bench        18 of 18 items passed, 95 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  macros       7 of 7 items passed, 120 s
   PASS  crossings    13 of 13 items passed, 127 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   19 of 19 items passed, 164 s
   PASS  corners      12 of 12 items passed, 167 s
   PASS  slack        39 of 39 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  routing      6 of 6 items passed, 379 s
   PASS  rtl          6 of 6 items passed, 443 s
   PASS  power        6 of 6 items passed, 504 s
   PASS  clocks       28 of 28 items passed, 509 s
   PASS  constrained  19 of 19 items passed, 509 s
   PASS  exceptions   3 of 3 items passed, 509 s
   PASS  sdc          23 of 23 items passed, 510 s
   PASS  gatesim      24 of 24 items passed, 524 s
   PASS  lvs          10 of 10 items passed, 562 s
   PASS  mutants      2 of 2 items passed, 576 s
   PASS  ir           2 of 2 items passed, 661 s
   PASS  drc          3 of 3 items passed, 2540 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS quagga_tdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/quagga_tdc_eco.toml --record`` (the crossing ECO) ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  bench        18 of 18 items passed, 110 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  macros       7 of 7 items passed, 132 s
   PASS  crossings    13 of 13 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  corners      12 of 12 items passed, 182 s
   PASS  slack        39 of 39 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  frozen       7 of 7 items passed, 227 s
   PASS  clocks       28 of 28 items passed, 398 s
   PASS  constrained  19 of 19 items passed, 398 s
   PASS  exceptions   3 of 3 items passed, 398 s
   PASS  sdc          23 of 23 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 416 s
   PASS  routing      6 of 6 items passed, 428 s
   PASS  rtl          6 of 6 items passed, 429 s
   PASS  power        6 of 6 items passed, 470 s
   PASS  gatesim      24 of 24 items passed, 486 s
   PASS  lvs          10 of 10 items passed, 588 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  drc          3 of 3 items passed, 2424 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quagga_tdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The notes that the command printed are those of the release 1.2 build, word for word, including the three surviving mutants (1, 13 and 99), which the bound assertions of ``make assertion-checks`` catch. The bench item counts 18 as before: twelve runs, the dut, four clocks and the reset. Every sign-off figure equals release 1.2's: setup +0.050 ns at slow in func, hold +0.163, +0.117 and +0.050 ns at slow, typical and fast, and the same area, wire length and power (37.309 mW). The release 1.1 configuration compared its figures with the recorded ones (record, 17 of 17), and the ECO configuration wrote the same 15 figures into runs/signoff.csv, which is therefore unchanged. The [frozen] check found 0 changes in ports, logic, placement, clock_tree, pins, pin_order and outline, with 15 cells added and 36 nets rerouted, as in release 1.2. signoff/pending is empty.


The new runs
------------

The rate run holds group 2, and so L1 bank 2, at three loads. First, one hit per cycle for 1,000 cycles with one search inside the burst, as the group_rate run of release 1.2 did. Then half a hit per cycle with a window of offset 900 and width 40, searched every 47 clk_bx cycles for 6,000 cycles, which lies just inside the envelope of the specification (l1_buffer, Sustainable rate): the read port needs 0.5 x 141 + 70 = 140.5 of the 141 cycles, and a search ends with about 492 words at most. Last, the same searched every 46 clk_bx cycles for 10,000 cycles, which needs 139 of 138 cycles. The bench computes both bounds from the specification's formulas and fails if a burst lies on the wrong side. Its windows cover only a third of the burst and miss the dropped hits, so once the burst has ended four windows of width 254 read its last 700 cycles again.

::

   [82739.4 ns] inside the envelope: 36 searches of bank 2 in one burst
   [195695.4 ns] outside the envelope: 66 searches, 38 hits dropped, 5 of them found missing from frames
   run rate: 109 accepts, 109 frames checked, 2996 hit words checked, 10272 hits offered, 3214 words received, 0 frames cut by resets

Inside the envelope no hit was lost and every counter stayed at 0. Outside it HITS_DROPPED rose by 38, the five dropped hits that the wide windows hold were missing from their frames, a trailer after the first of them carried bit 16, and ACCEPTS_DROPPED, EVENTS_TIMED_OUT, EDGES_LOST and FRAMES_DROPPED stayed at 0. The model's port (``bank_cycles``, with every hit written 8 cycles after it leads) drops 0 and 36 hits in the same two bursts and holds at most 484 words inside.

The reset_release run sweeps the gap between releasing one of rst_core_n and rst_ro_n and asserting the other from 0 to 13.8 ns in steps of 0.3 ns, in both orders, 94 pairs in all, with hits on every channel and accepts every 15 to 30 clk_bx cycles. Each release falls at a new phase of the 24.95 ns pattern of clk_core and clk_ro, at least 0.1 ns from any clock edge. After each pair the run checks the frames, the first trailer's bit 19, FRAMES_DROPPED against the frames lost, and, with rst_core_n first, that the accept made during rst_ro_n was dropped and counted. It counts from its own clock edges which side took each release.

::

   note: one-sided releases: clk_core only 21, clk_ro only 5, both 45, neither 23
   one-sided releases in reset_release: clk_core only and clk_ro only 21 5 by the synchronizers, 21 5 by the bench

The second line is ``make assertion-checks``, in which a cover bound into the derandomizer counts the same releases from the first stages of u_run_core and u_run_ro. Both counts are 21 and 5, so the bench's count is the synchronizers'. The run passes, so a release that one side takes alone is not seen at the ports, as the specification states.

.. list-table:: Wall time of the runs in the sign-off bench (Verilator, one thread)
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
   * - rate
     - 196 us
     - 1.0 s
   * - reset_release
     - 260 us
     - 1.3 s
   * - reset_core_apb
     - 136 us
     - 0.6 s
   * - all twelve
     - 1,950 us
     - 9.2 s

These times are from ``make function-checks`` on 685d864 before the release build. The bench may hold twelve runs, so reset_core and reset_apb run as one, reset_core_apb, which runs the whole of each after a reset of all three, and the rate run begins with the burst of the former group_rate run.

Planted faults
--------------

``make bench-faults`` builds the bench with the bound checks on a copy of one RTL file with one line changed and must see the named run fail:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - matcher_search_no_retire
     - a search retires no head word (matcher)
     - rate fails; bank 2 drops hits in its first burst and the frames carry bit 16
   * - run_core_sticky
     - the first stage of u_run_core keeps a release that it took while the clk_ro side holds
     - reset_release fails at the first pair in which clk_core alone took the release (rst_core_n released 0.9 ns before rst_ro_n was asserted): the frame of the accept made during rst_ro_n was sent and FRAMES_DROPPED stayed 0

The target also checks that the first failure of reset_release follows a release that only clk_core took. A first form of that fault, with the second stage fed back, made the clk_core side toggle rather than stay out of its hold and failed only in the ordinary cases, so it was replaced before it was committed. ``make assertion-check-faults`` still catches each of its three faults with its own assertion. The model's new checks were seen to fail on a copy of the model in which a search takes three cycles less: bank_envelope then fails on the outside point and on the two-thirds point. Both fault targets now run in ``make ci`` as well.

A fault of the testbench
------------------------

Writing the rate run showed that its windows at an offset of 900 were never checked for completeness. The bench notes every WINDOW write's old offset as possibly in force until 1.6 us after the write, but the entry that it noted at the start of a write was given no end, so the first offset of a run stayed possible for ever. After the rate run's first write of an offset of 250, every hit leading more than 250 cycles before its accept was optional. The entry is now noted only when the write completes. Every run passes with the fix, and the rate run's frames at the offset of 900 are then checked in full (design review, W3).

What was not run
----------------

The envelope is tested at one point, half a hit per cycle with offset 900 and width 40. The other rows of the specification's table rest on the derivation and the model. The growth of a bank per accept above the envelope is not derived. The reset_release run sweeps gaps up to 13.8 ns, and longer ones come from reset_sweep. In the order rst_ro_n first the following rst_core_n clears the counters, so FRAMES_DROPPED is checked at the ports only with rst_core_n first. The run's failure on a sweep that makes no one-sided release was not seen. The design review lists these under Known weaknesses.
