Hit-bus input registers beside their pins
=========================================

The first placement at depth 4 left 173 of the 384 hit-bus input registers more than 150 um from their pins (worst 1,099 um, measured pin centre to cell centre), because the south-band logic gathered toward the middle of the edge. The input budget of the plan (8.32 - 3.3 - 0.25 = 4.77 ns for input wire and setup) assumes they stay within 150 um. Placement regions per channel made global placement diverge (GPL-0305, GPL-0304).

The global-placement stage now finds the first register behind each hit pin through its input buffer, places it on the free site nearest its pin in the second to ninth rows above the south edge, west to east, and sets it firm before the placer runs. The floorplan check holds every hit pin to 150 um and was seen to fail on a register moved 300 um north (327.9 um reported).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bc7f5c0)
     - After (936f6e6)
   * - worst hit pin to register
     - 1,099 um
     - 32.1 um
   * - registers over 150 um
     - 173 of 384
     - 0
   * - clk_core worst slack after global placement
     - +0.237 ns
     - +0.053 ns
   * - clk_core worst slack after detailed placement
     - +0.211 ns
     - +0.082 ns
   * - recovery and removal
     - -0.050 ns
     - +2.191 ns

The rest of each capture unit stays between its input registers and its pairing unit, on average 588 um from the pins. The worst clk_core path now runs from a capture FIFO read pointer to the pairing unit's closing register, which the tree and timing repair have yet to see. Hold with ideal clocks reads -0.70 ns and is not repaired in these stages. Scan chains are not stitched yet. The same run connected 13,494 supply pins of repair and port buffers that had been left open, and each check of the global-placement stage (missing input or output delay, unmatched constraint, mirrored or overlapping macro, open supply pin, missing grid vias) was seen to fail on its own planted case.

.. image:: images/place_depth4.png
