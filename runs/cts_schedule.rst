Clock trees and the skew schedule
=================================

The first clock-tree run (commit b0334c2) built the four trees, tapped the twelve SRAM clock pins from the finished tree by script and repaired timing with placement estimates. The SRAM pins landed within the 150 ps tolerance of the schedule at both corners, but the scheduled matcher registers did not. The schedule script at placement estimates reported:

::

   miss: func slow: gen_group[2].u_matcher.issue_addr[4]$_DFFE_PN0P_/CLK arrives +0.182 ns from the mean, plan +0.00 ns
   miss: func slow: gen_group[3].u_matcher.head_ptr[3]$_DFF_PN0_/CLK arrives +0.181 ns from the mean, plan +0.00 ns
   SKEW SCHEDULE CHECK FAILED: 107 misses

The tree builder balances its own delay estimate and leaves whole leaf clusters late. The registers of groups 2 and 3 sit on leaves 0.15 to 0.2 ns behind the clk_core mean at slow, and their matchers' pointer and read-data registers are scheduled at the mean. The clock-tree stage now takes each leaf buffer that clocks a scheduled matcher register more than 0.1 ns late and hangs it from its grandparent net, past one buffer (commit 7818852). It moved 74 leaves.

.. list-table::
   :header-rows: 1

   * - Figure, placement estimates
     - b0334c2
     - 7818852
   * - scheduled-pin misses (150 ps tolerance)
     - 107
     - 0
   * - worst matcher register offset, slow
     - +0.195 ns
     - +0.145 ns
   * - worst SRAM pin error, slow and fast
     - 0.084, 0.112 ns
     - 0.086, 0.110 ns
   * - clk_core skew without scheduled pins, slow
     - 0.431 ns
     - 0.552 ns
   * - clk_core insertion delay, slow
     - 1.986 ns
     - 2.094 ns
   * - clk_core worst setup slack after repair
     - +0.135 ns
     - +0.166 ns
   * - hold buffers from the stage
     - 864
     - 892

The cost is skew: the lifted leaves load their grandparent nets, and other leaves of those nets arrive later, so the latest unscheduled register (u_trigger.acc_bunch[9]) moved from 1.986 to 2.094 ns. The skew stays under the 0.6 ns limit with 48 ps to spare at placement estimates, which routing can take. The SRAM fast offsets sit between -0.39 and -0.47 ns against a plan of -0.50, since an offset built of skipped buffers shrinks at fast by the ratio of the two corners' mean insertion delays (0.81 / 1.79 = 0.45 for clk_core), and -0.95 x 0.45 is -0.43. A plan of -0.43 at fast would have been the consistent figure; the pins meet the plan's tolerance as it stands.

The detailed placement of this machine read -0.959 ns on clk_core with ideal clocks (worst path in the matcher's cursor to issue_addr loop), against +0.082 ns recorded at 936f6e6 with the same flow and an RTL that differs only in one clock-gate enable of the pairing unit. The tree stage's repair brought it to +0.166 ns, so the difference was not followed further.
