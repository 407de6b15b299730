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
