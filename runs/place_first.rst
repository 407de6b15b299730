First placements
================

Depth 6, commit 42c066c
-----------------------

The first run through detailed placement used the RTL as first written, at depth 6. At the slow corner with ideal clocks, 5% derates and 3% uncertainty the worst clk_core path missed by 0.481 ns::

    Startpoint: u_apb.channel_mask[29]$_DFF_PN1_
    Endpoint: u_apb.edges_lost_pulse[3]$_DFF_PN0_
    ...
    clk_core             -0.481       -3.060      20420

The path ran from the channel mask through the enable of a capture unit, its loss output and an adder tree over all 64 loss bits into the EDGES_LOST pulse register. It crossed the south band. The loss bits are now registered at the top and summed in two further stages (commit bc7f5c0); only the counter sees the two extra cycles.

Depth 4, commit bc7f5c0
-----------------------

.. list-table::
   :header-rows: 1

   * - Path group
     - After global placement (ns)
     - After detailed placement (ns)
   * - clk_core
     - +0.237
     - +0.211
   * - clk_bx
     - +12.042
     - +12.060
   * - clk_ro
     - +1.112
     - +1.072
   * - pclk
     - +19.014
     - +18.999
   * - recovery and removal
     - +0.117
     - -0.050
   * - crossing bounds
     - +5.972
     - +5.960

The worst clk_core path now runs from a matcher's read-data register (``gen_group[1].u_matcher.data_word[17]``) to its ``time_passed`` register, which is the loop the plan budgets at about 4 ns of logic. Hold before the clock tree reads -0.704 ns, which timing repair after the tree is expected to fix. The core is 2,518.56 x 1,145.34 um (die 2,537.76 x 1,160.46 um), 53.0% utilized at the start and 59.5% after placement. The floorplan check passed.

.. image:: images/place_depth4.png

What was not met: 169 of the 384 hit-bus input registers lie more than 150 um from their pins (worst 1,089 um), against the plan's input budget. The south-band logic clusters toward the middle and leaves the corners empty, as the picture shows. Placement regions per channel made global placement diverge (GPL-0305). Scan chains are not stitched yet, and no timing repair or clock tree has run.
