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

Fourth run, assertions bound into the units
-------------------------------------------

The three rules behind the survivors are now checked by assertions of the testbench, one module per unit, each bound into its unit with ``bind``. They run in a check of the project's own, ``make assertion-checks`` (scripts/assertion_checks.sh), which builds the RTL, the testbench and the assertion modules with Verilator against the kit's SRAM and cell models and runs all twelve runs of design.json with the sign-off's seed and period. The bench of design.json is unchanged, because the sign-off's design check counts every ``bind`` as the bench reaching inside the design. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module, bound to
     - Rule checked
   * - stop_word
     - tb/matcher_checks.sv, ``matcher``
     - Every word that an open search decides, with room in the output FIFO, ends the search exactly when (t - end), read as a signed 12-bit number, is greater than D = 96.
   * - write_clear, read_clear
     - tb/derandomizer_checks.sv, ``derandomizer``
     - A pointer that is cleared from a nonzero value is cleared only while the other side holds, at the clearing edge and at the two edges before it, which a hold needs to pass the two-stage synchronizer into this clock. The checks start after the first derandomizer reset, since the pointers have no reset.
   * - write_in_reset
     - tb/l1_buffer_checks.sv, ``l1_buffer``
     - Port A of the bank is not written at a clk_core edge while the bank's reset is asserted. The check starts after the first reset, and an edge in the same time step as the reset's fall is not counted, because it races the write stage's asynchronous clear in simulation.

Each module prints ``ASSERTION FAILED NAME:`` when an assertion fires and ``ASSERTION NAME checked N times`` at the end of a run, and the check fails if any assertion was never evaluated over the twelve runs. The build and the run lines are:

::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
       -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique -j 3
       -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module quagga_tdc_tb -o bench -Itb
       RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v sg13g2_udp.v
       sg13g2_stdcell.v (the files of design.json) tb/quagga_tdc_tb.sv tb/*_checks.sv
   bench +verilator+seed+1 +test=reset_core +period_ns=8.3167

The testbench's initial process becomes a single C++ function of about 235,000 lines, which gcc took 13 minutes to compile at -O1, so the model is built at -O0 (55 s) and the runs go three at a time. On the unchanged RTL every run passes:

::

   assertion write_clear checked 36 times
   assertion read_clear checked 35 times
   assertion write_in_reset checked 3460 times
   assertion stop_word checked 67405 times
   ASSERTION CHECKS PASS: 12 runs

``make assertion-check-faults`` applies each case of tests/cases to a copy of one RTL file, requires exactly one changed line, and requires the check to fail with the named assertion. The cases for mutants 1 and 99 change every instance of their module, while the sign-off mutates only group 1. The case for mutant 13 ties the input of u_hold_to_core to 1 in derandomizer.sv, which holds that instance's first stage at 1 from the first clk_core edge on, because a change to sync_2ff.sv would reach every synchronizer of the design. Each mutant was also run by hand, limited to the instance that the sign-off names, and the same runs failed except where the table says otherwise.

::

   [9674000] %Error: matcher_checks.sv:37: Assertion failed in quagga_tdc_tb.dut.gen_group[3].u_matcher.u_matcher_checks.stop_word: ASSERTION FAILED stop_word: search with window end 827 ended on a word at 923, 96 cycles past it
   [20378000] %Error: derandomizer_checks.sv:35: Assertion failed in quagga_tdc_tb.dut.u_derandomizer.u_derandomizer_checks.write_clear: ASSERTION FAILED write_clear: write pointer cleared from 385, clk_ro hold at the edges 000
   [31697000] %Error: l1_buffer_checks.sv:23: Assertion failed in quagga_tdc_tb.dut.gen_group[0].u_l1_bank.u_l1_buffer_checks.write_in_reset: ASSERTION FAILED write_in_reset: port A writes address 0 while the bank is in reset

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule
     - Assertion
     - Case
     - Caught by the project check
     - Caught in the sign-off's mutant runs
   * - 1, matcher.sv:357, stop base at end + 96
     - the search stop word
     - stop_word
     - matcher_stop_early.sed
     - yes, 12 of 12 runs (10 of 12 with group 1 alone, not triggerless and group_rate)
     - no, the sign-off's bench may not reach inside the design
   * - 13, sync_2ff.sv:12, u_hold_to_core first stage stuck at 1
     - the hold exchange of the derandomizer reset
     - write_clear
     - hold_to_core_stuck.sed
     - yes, reset_core, reset_ro and reset_sweep
     - no, as for 1
   * - 99, l1_buffer.sv:21, stage_valid of group 1 never reset
     - no write to an SRAM while the logic behind it is in reset
     - write_in_reset
     - l1_stage_valid_unreset.sed
     - yes, reset_core and reset_sweep
     - no, as for 1

``make function-checks`` on the same tree passed unchanged, with the design check's bench/inside item at 0 places:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - mutants, all modules
     - 28 of 30
     - 28 of 30 (one more proved equivalent), survivors 1, 13 and 99
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
   * - lines
     - 100% (696 of 696)
     - 100% (696 of 696)
   * - branches
     - 97.5% (275 of 282)
     - 97.5% (275 of 282)
   * - twelve runs (rtl_simulation_s)
     - 10.4 s
     - 10.2 s

The assertion check took 97 s and its faults 258 s on three cores beside a layout run, about 6 minutes together, so neither is in ``make ci``. Gate-level simulation was not run with the assertions, and the three mutants stay survivors of the sign-off's mutants check, which can only be answered there by a test at the ports.
