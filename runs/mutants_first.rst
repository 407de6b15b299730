First mutant and coverage run
=============================

``signoff run signoff/quagga_tdc.toml --only coverage,mutants`` at commit ec0dd1e passed both checks: lines 100% (696 of 696), branches 97.5% (275 of 282), mutants 26 of 30 over all modules (one more proved equivalent) and 18 of 20 in control logic.

The survivors, each of which needs a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 1
     - matcher.sv:357, the stop base one cycle off (D instead of D + 1)
   * - 2
     - readout.sv:53, the second-half flag not cleared after the lower half
   * - 13
     - sync_2ff.sv:12 in u_derandomizer.u_hold_to_core, first stage stuck at 1
   * - 28
     - channel_capture.sv:70 in gen_channel[12], the lost flag never cleared once set
   * - 99
     - l1_buffer.sv:21 in gen_group[1], the write stage's valid bit not reset
   * - 101
     - matcher.sv:134 in gen_group[2], the room test for the end marker inverted

The uncovered branches are the counter saturation in apb_regs, the scan-mode arms of the derandomizer and reset synchronizers (the testbench holds scan_mode at 0), and one arm of the packer's frame start.

Second run, commit 77f7955
--------------------------

With the testbench's new checks, mutants 2 and 28 are caught: 28 of 30 over all modules and 18 of 20 in control logic. Survivors 1, 13, 99 and 101 remain and still need better tests. The same testbench, started from random state (Verilator seeds 1, 5 and 10), found phantom code-3 words and lost hits after reset: the pairing unit's pending registers sit behind a clock gate that stayed closed, so a reset already low at time 0 never reached them in simulation. The gate is now open during reset, and those seeds pass.

Third run, commit bb32b5c
-------------------------

``review_cases`` now keeps group 2 busy through a readout stall of 5,000 cycles, long enough for the bank's searches to reach the age limit while the output FIFO is full, and checks that retirement holds the bank below one retention span with nothing dropped (395 of 512 words at most). With the room test inverted (mutant 101) the bank stops retiring, overflows and the run fails on error bit 16 and HITS_DROPPED. ``reset_sweep`` adds four pairs of back-to-back core and readout resets 0 to 20 ns apart in mid-traffic. Mutants: 28 of 30 over all modules and 19 of 20 in control logic. Coverage stays at 100% of lines and 97.5% of branches, and the twelve runs take 10.4 s.

Three survivors remain. Each was given a test aimed at it, and each is invisible at the ports while the stimulus keeps to the specification:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test tried
     - Why the ports do not show it
   * - 1, matcher.sv:357, the search stops at end + 96 instead of end + 97
     - hits on both sides of each window edge (``review_cases``)
     - A word inside the window would have to be written after a word at end + 96, which needs a write delay above 96 cycles. The delay is bounded at 65 cycles at a depth of 4, and an assertion in ``l1_buffer`` checks the bound on every write. Frames keep the same words, and only the end marker comes one or two cycles earlier, a timing that the interface does not fix.
   * - 13, sync_2ff.sv:12 in u_derandomizer.u_hold_to_core, first stage stuck at 1
     - the reset sweep over every transfer cycle and the new back-to-back resets, seeds 1 to 5
     - Both sides synchronize the same derandomizer reset, so the readout side always holds by its second clk_ro edge, before the cleared write pointer can reach it. The exchange only matters for a reset shorter than the 250 ns minimum.
   * - 99, l1_buffer.sv:21 in gen_group[1], the write stage's valid bit not reset
     - ``reset_core`` with every bank writing a hit in each cycle at the reset
     - The register keeps clocking during reset and takes the pairing unit's valid output, which is low then. The only effect is one all-zero write to address 0 of bank 1 in the first reset cycle, which the matcher never reads before the next write there.

These findings stand as weaknesses of the design, not of the testbench: the stop margin of 96 cycles is 31 cycles above the worst disorder at a depth of 4, so no port-level test can pin the exact stop edge, and the derandomizer's hold exchange (u_hold_to_core, and by the same reasoning u_hold_to_ro, which was not mutated) changes nothing at the ports while every reset lasts at least 250 ns.
