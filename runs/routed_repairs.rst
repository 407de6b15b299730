Routed repairs: clock fanout, the clock ECO and the trunk rule
==============================================================

The run of 8b9da0f reached a routed design whose clocks passed the project's clock script, but its routed-design repair split clock buffers over the fanout limit of 8 after routing. The split cut the trunk nets clk_core_west_channel_net (11 loads) and clk_core_east_channel_net (9), and the tree builder's first buffers below four region drivers (16 and 32 loads). The first repair round then lost its antenna round (DRT-0352) and the second stopped with DRT-0206. Three more runs followed on the same placement (5_dplace of 8b9da0f, unchanged since), each started from the stage that its fix changed.

Run of fcb0da1 and bff408d
--------------------------

Changes, all in the clock-tree stage and global route:

- the SRAM branches hang on a driver of their own in each gap (clk_core_west_macros, clk_core_east_macros), so no trunk net has more than 8 loads;
- every clock net over 8 loads gets a level below its driver before the balance, its loads halved along the longer side of their spread until each part has 8 or fewer;
- the last padding buffer of each padded unit is sized to bring the unit's mean nearest the target;
- global route repairs slews to 0.8 ns as the routed repair does, since at 8b9da0f it left read-data nets at 1.0 ns on sg13g2_buf_1 that routed at 1.7 ns (setup -1.870 ns before the repair).

The tool's lines:

::

   [INFO FLW-0058] clknet_0_clk_core_channel_east_registers_net              32 clock loads in 4 parts
   [INFO FLW-0059] 6 clock nets over 8 loads split below their driver
   [INFO FLW-0054] fine trim: 232 padded units; unit means -0.068 to +0.031 ns from the target at slow

The fine trim gained little: the units that kept sg13g2_buf_4 were already nearest, and the spread stayed within half a stage. With the slew limit, global route on fcb0da1 resized six capture sample registers that are fixed beside their hit pins, and check_placement stopped on their overlaps (DPL-0033). bff408d places a fixed register whose size changed again and legalizes it with the other cells. The stages then ran through, with no clock net over 8 loads in 6_cts (an own query of the database) and no split in the repair:

.. list-table::
   :header-rows: 1

   * - Stage, 8 threads
     - Time
     - Result
   * - clock tree
     - 14 min
     - setup +0.153 ns at placement estimates, 432 hold buffers
   * - global route
     - 4 min
     - no overflow, setup 0.000 ns and hold +0.050 ns after its repair (was -0.175 ns at 8b9da0f)
   * - detailed route
     - 29 min
     - 0 violations, 0 antenna violations after three rounds
   * - first repair round
     - 28 min
     - setup -0.747 ns (TNS -12.94) before and -0.294 ns (TNS -2.08) after, hold +0.012 ns, 2,886 nets rerouted, 0 antenna violations after three rounds
   * - second repair round
     - 24 min
     - stopped, DRT-0206

The clock and schedule scripts on the first repair round (8_eco1, nominal extraction, func):

::

   func  slow  clk_core   8245      2.069      1.786    0.475
   func  typ   clk_core   8245      1.327      1.164    0.301
   func  fast  clk_core   8245      0.921      0.814    0.205
   CLOCK TREE CHECK PASSED
   miss: func slow: gen_group[2].u_l1_bank.u_sram.u_macro/A_CLK arrives -0.760 ns from the mean, plan -0.95 ns
   miss: func slow: gen_group[3].u_matcher.data_word[18]$_DFF_PN0_/CLK arrives +0.153 ns from the mean, plan +0.00 ns
   SKEW SCHEDULE CHECK FAILED: 11 misses

Every clk_core SRAM clock pin was 0.10 to 0.19 ns later than its plan at slow and 0.10 to 0.15 ns at fast. The branch of bank 2's A_CLK arrives at 1.077 ns at slow on the routed design, as the clock-tree stage estimated, but the routed register mean is 1.786 ns against 2.024 ns estimated: the register trees route faster than their placement estimates and the branches do not. The late read-data registers of groups 2 and 3 sit on leaves of channel_middle_east_registers below the split buffer clknet_0_..._part_0, which drives 0.173 pF. Their late arrival also costs setup on the matcher's read-data paths, whose launching registers are the data_word registers.

Clock ECO, e5ca5f0
------------------

A stage between detailed route and the repairs (flow/clock_eco.tcl, 8_clock) reads the routed clock arrivals as the schedule script does. It takes the last buffers out of an SRAM branch that misses its plan by more than half the tolerance, as many as bring it nearest the plan at both corners on the stage delays measured along that chain. It feeds a leaf buffer whose scheduled registers are more than 0.12 ns late from the input of its own driver, unless a register would then come more than 0.10 ns early or that net would pass 8 loads. Only the touched clock nets are rerouted. On the routed design of bff408d, before the repairs, the schedule had no miss (worst 0.102 ns), and the stage took one buffer out of seven SRAM branches that were 0.035 to 0.074 ns late at slow and 0.077 to 0.089 ns at fast. On 8_eco1, which the repair had moved, a dry run of the same stage chose one or two buffers on all ten clk_core SRAM branches and six leaves of channel_middle_east_registers.

The first repair round on it stopped in detailed route:

::

   Error: clk_core_west_south_net 5 pin not visited #guides = 43
   Error: pclk 1 pin not visited #guides = 4
   [ERROR DRT-0206] checkConnectivity error.

The second round of bff408d had failed in the same way on clk_core_root_net, clk_core_west_channel_net, clk_core_east_south_net and clk_core_east_channel_net. Every net that lost a pin carried the trunk's non-default rule (twice the width and spacing), either as a trunk net or as the port net that feeds a region driver, and e5ca5f0 had already taken the rule off the routed nets before the repair, leaving their wide wires. The trunk now has the default rule from the start (0f6a7a5), so that the repairs see only default-rule clock wires. The specification's clock tree section says so.

Not run or not checked
----------------------

- The layout picture of the finishing stage stopped on fcb0da1's script (KLayout refused to delete fill instances in a read-only view); 5cf1517 opens the view editable. It was checked on the final DEF of 6588184.
- The second repair round of bff408d and every stage after it have no result, so this record has no sign-off figures. The sign-off run of the release build gives them.
