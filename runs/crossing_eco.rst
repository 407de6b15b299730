Crossing ECO: the clk_bx to clk_core window
===========================================

Release 1.1 allowed clk_core to reach its pin at most 0.077 ns after clk_bx at fast (0.140 ns at typical, 0.279 ns at slow), from the hold slack of u_trigger.message_toggle to u_trigger.toggle_seen on sign-off's extraction. clk_core comes from the chip clock generator and clk_bx from the timing decoder, so a chip clock tree cannot hold the two pins that close. Past the window the failure is silent: toggle_seen takes the new toggle at the coincident edge, message_new never rises, and a level-1 accept or an event counter reset is lost. Release 1.2 widens the window to 0.25 ns either way at every corner by a timing ECO on the release 1.1 database (eco/crossing_hold.tcl), with no RTL change and no change to the constraints or the clock trees.

Cause
-----

The hold slack of the trigger paths is set by the two clocks' arrivals at the trigger unit, which the clock trees balance to within a few picoseconds (clk_bx 0.946 ns and clk_core 0.925 ns mean at fast), and by the short data paths inside the unit: a clk_bx register's clock-to-output and a few gates. Fifteen capturing pins had less than 0.30 ns of hold slack at some corner on release 1.1's own extraction. Thirteen of them lay under the 0.25 ns window on sign-off's extraction, all at typical or fast. Their setup slack at slow was 4.3 to 7.1 ns, since the launch at a clk_bx edge is captured one clk_core period later, so delay can be added without reaching setup.

Fix
---

The ECO reads release 1.1's final database and its finishing-stage extraction, scaled to the three corners as sign-off reads the kit's rules, and lists every clk_core data pin that a clk_bx register reaches with less than 0.30 ns of hold slack at any corner. For each pin it places a delay cell between the pin and its net, trying sg13g2_dlygate4sd1_1, sd2_1 and sd3_1 in turn until the pin holds 0.30 ns at every corner, with a second cell in series if the largest is not enough (none needed one). The fill is removed, every release 1.1 cell is locked, the delay cells are legalized into free sites, the two nets of each cell lose their wires and are routed again by the incremental global route and the detailed router, and the antennas are checked. The finishing stage of release 1.1 (flow/finish.tcl and flow/stream_gds.py) then fills, writes the database, DEF and netlist, extracts and streams the GDS in build/quagga_tdc_eco.

The delay cell of toggle_seen hangs on the message_toggle net as one more load, so the net's other loads, which start the accept and event counter setup paths, keep their timing.

.. list-table:: Delay cells (release 1.2 build)
   :header-rows: 1

   * - Capturing register
     - Cell
     - Size
     - Distance from the register (um)
   * - u_trigger.toggle_seen
     - hold_crossing_15
     - sg13g2_dlygate4sd3_1
     - 7.6
   * - u_trigger.acc_bunch[0], [2], [6], [8] to [11]
     - hold_crossing_1, 5, 9, 11, 12, 2, 3
     - sg13g2_dlygate4sd3_1
     - 3.8 to 18.1
   * - u_trigger.acc_bunch[3] to [5]
     - hold_crossing_6 to 8
     - sg13g2_dlygate4sd2_1
     - 3.8 to 12.0
   * - u_trigger.acc_bunch[1], [7]
     - hold_crossing_4, 10
     - sg13g2_dlygate4sd1_1
     - 3.8, 6.2
   * - u_trigger.event_count[0]
     - hold_crossing_14
     - sg13g2_dlygate4sd2_1
     - 3.8
   * - u_trigger.acc_event[0]
     - hold_crossing_13
     - sg13g2_dlygate4sd1_1
     - 3.8

The 15 cells add 232.2 um2, and the hold buffers grow from 573 to 588, 1.00% of the standard-cell area. Legalization moved them 114 um in all. The detailed router's passes over the 30 rerouted nets left 92, 79, 82 and then 0 violations, and check_antennas found none, so no antenna round ran. The ECO stage took 6 minutes on 8 threads on the copy of release 1.1, and 9 minutes in the release 1.2 build, where it ran beside the sign-off run of release 1.1; both chose the same cell for each pin, moved the cells 114.0 um in all and at most 18.1 um, and the router reported the same counts. The sign-off command's [frozen] check against release 1.1 counts cells_added 15, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 36. The ROUTED statements of the two DEFs differ on the 30 nets that the ECO routed again and on six neighbours (_11996_, _20085_, net18410, net18524, net20632 and net20683) whose wires the detailed router moved while it routed them.

Slack before and after
----------------------

The slack of each pin is the worst clk_bx to clk_core path into it, on sign-off's extraction of each release, func constraints, one corner a session.

.. list-table:: Hold slack in ns, release 1.1 / release 1.2
   :header-rows: 1

   * - Pin
     - slow
     - typical
     - fast
   * - toggle_seen
     - 0.279 / 0.861
     - 0.140 / 0.501
     - 0.077 / 0.325
   * - acc_bunch[6]
     - 0.446 / 1.034
     - 0.230 / 0.596
     - 0.140 / 0.387
   * - acc_bunch[9]
     - 0.448 / 0.989
     - 0.235 / 0.575
     - 0.145 / 0.378
   * - acc_bunch[7]
     - 0.634 / 0.847
     - 0.361 / 0.484
     - 0.222 / 0.309
   * - event_count[0]
     - 0.589 / 0.851
     - 0.324 / 0.486
     - 0.195 / 0.308
   * - acc_bunch[1]
     - 0.724 / 0.919
     - 0.415 / 0.527
     - 0.256 / 0.336

The other nine pins lie between these. The setup slack at slow of the clk_bx to clk_core paths into the same pins fell by 0.2 to 0.7 ns, to 3.895 ns at worst (acc_bunch[8]). The ECO's log (FLW-0122) gives for each pin its worst setup slack at slow from any start point, 2.762 to 6.522 ns after the cell, which also counts the clk_core paths into the enable multiplexers of the acc_bunch and acc_event registers. Across all clk_bx to clk_core paths:

.. list-table:: The window, in ns (release 1.2 build, ``make measure-crossing``)
   :header-rows: 1

   * - Corner
     - Hold, release 1.1
     - Hold, release 1.2
     - Binding path, release 1.2
     - Setup, release 1.2
   * - slow
     - 0.279
     - 0.847
     - u_trigger.bunch[7] to u_trigger.acc_bunch[7]
     - 2.729
   * - typical
     - 0.140
     - 0.484
     - u_trigger.bunch[7] to u_trigger.acc_bunch[7]
     - 4.819
   * - fast
     - 0.077
     - 0.305
     - u_trigger.message_ecr to u_trigger.event_count[1]
     - 5.992

The binding hold path at fast, message_ecr to event_count[1], had 0.304 ns on release 1.1's own extraction, above the ECO's 0.30 ns, and so got no cell; on sign-off's extraction it reads 0.305 ns. The binding setup path at every corner is message_toggle to event_count[15], which the ECO did not touch (2.720 ns before at slow); it moved by 9 ps as the message_toggle net was routed again.

On the way
----------

The first run of the script stopped before any change was written: the register names that the timer gives (u_trigger.acc_bunch[6]$_DFFE_PN0P_) did not match the database's escaped names through findInst, and the script now takes the pin from the timer (sta::sta_to_db_pin). The ECO repeats the corner set-up of the routing repair (flow/eco.tcl) and the LEF set-up of the layout picture (flow/layout_image.py) in its own files rather than sharing them, because those files are inputs of release 1.1's stages and stay as they are.

Not checked
-----------

- The ECO's margin of 0.05 ns over the window was chosen, not derived. It covers the difference between the ECO's figures, taken before the new nets are routed and with no wire on them, and sign-off's extraction after routing. On release 1.1 the two extractions gave the same slack on every pin; on release 1.2 sign-off's figures for the 15 pins lie 3 to 20 ps above the ECO's.
- The window is measured inside the block with ideal, edge-aligned clock pins; the chip's own skew between the two pins is for the chip to hold within it.
