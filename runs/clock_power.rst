Clock network power
===================

Release 1.2.1 (685d864) was signed off at 37.31 mW of workload power at typical, and 20.14 mW of it was the clock network. This record breaks that figure down, plans each saving from the breakdown, and judges the changes on the clock-tree database before routing.

Breakdown of release 1.2.1
--------------------------

The breakdown was made by ``scripts/power_breakdown.tcl`` on the release 1.2.1 build folder (the ``make signoff`` run of 685d864). It sums sign-off's own figure for every instance (power/instances.tsv of the release 1.1 configuration's sign-off run, at typical with the sustained workload's activity and sign-off's typical extraction) and groups the instances as sign-off does: registers and macros from all_registers, the clock network, and the rest. The clock network is split by clock, by level and by whether the cell lies behind a clock gate. The switched capacitance of a level is its switching power over V\ :sup:`2` f at 1.2 V and 120.24 MHz. The totals equal sign-off's figures (power_mw 37.309, clock_power_mw 20.140, sequential 12.572, combinational 2.180, macros 2.418).

::

    group              cells   internal  switching    leakage   total_mw
    clock_network       3802     13.596      6.540      0.004     20.140
    registers           8577     12.245      0.321      0.006     12.572
    combinational     119772      0.520      1.656      0.004      2.180
    macros                 6      2.402      0.014      0.002      2.418
    total                                                         37.309

    clock    level           side   cells  internal switching  total_mw   c_sw_pf  cells_by_size
    clk_core root_trunk      free       9     0.161     0.242     0.403      1.40  buf_16=9
    clk_core region_drivers  free      18     0.310     0.061     0.371      0.35  buf_16=18
    clk_core split           free      10     0.181     0.324     0.505      1.87  buf_16=10
    clk_core padding         free     679     3.200     0.797     3.997      4.60  buf_1=20 buf_16=7 buf_2=10 buf_4=586 buf_8=56
    clk_core gates           free     223     0.422     0.007     0.429      0.04  slgcp_1=223
    clk_core leaf_trees      free     440     7.674     4.536    12.211     26.20  buf_16=440
    clk_core leaf_trees      gated   1419     0.226     0.124     0.352      0.72  buf_16=1419
    clk_core dummy_loads     free     139     0.517     0.000     0.517      0.00  buf_16=19 buf_8=14 inv_1=47 inv_2=34 inv_4=24 inv_8=1
    clk_core dummy_loads     gated    662     0.002     0.000     0.002      0.00  inv_1=662
    clk_core sram_branches   free      49     0.466     0.236     0.702      1.36  buf_16=6 buf_4=4 buf_8=39
    clk_bx   region_drivers  free       1     0.006     0.001     0.007      0.01  buf_16=1
    clk_bx   padding         free       1     0.001     0.001     0.003      0.01  buf_4=1
    clk_bx   leaf_trees      free       5     0.029     0.010     0.039      0.06  buf_16=5
    clk_bx   clk_bx_delay    free      17     0.050     0.012     0.061      0.07  buf_8=17
    clk_ro   leaf_trees      free      17     0.197     0.080     0.277      0.46  buf_16=17
    pclk     leaf_trees      free      12     0.035     0.024     0.059      0.14  buf_16=12
    (rows under 0.07 mW of clk_ro and pclk left out)

Three levels hold 17.7 of the 20.1 mW. The free-running clk_core leaf trees are all sg13g2_buf_16 (12.21 mW). The padding in front of the clock gates and region drivers runs at the full clock rate (4.00 mW, 590 of its 679 buffers in front of gates). The tree builder's dummy loads include 33 sg13g2_buf_16 and sg13g2_buf_8 on free-running nets (0.52 mW). Behind the gates the trees cost little, since the gates are mostly closed (1,419 buffers, 0.35 mW). The trunk, region drivers and split buffers, all sg13g2_buf_16, draw 1.28 mW, and the SRAM branches, chains of sg13g2_buf_8, 0.70 mW.

Per cell, free-running on clk_core, sign-off's figures give:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input capacitance (fF)
     - Internal power (uW)
   * - sg13g2_buf_1
     - 2.26
     - 1.40
   * - sg13g2_buf_2
     - 2.62
     - 2.35
   * - sg13g2_buf_4
     - 3.70
     - 4.33
   * - sg13g2_buf_8
     - 8.57
     - 8.75
   * - sg13g2_buf_16
     - 17.05
     - 17.44

One femtofarad switched every clk_core cycle costs 0.173 uW. The flip-flops' own clock pins (8,577 registers, 12.57 mW) stay as they are: they change only if registers are gated in the RTL, and no change of that kind is made here.

Plan
----

.. list-table::
   :header-rows: 1

   * - Change
     - Reason from the breakdown
     - Estimate
   * - leaf clusters sg13g2_buf_4, tree levels above them sg13g2_buf_8
     - a cluster of at most 8 flip-flop clock pins (about 24 fF) and 80 um of wire needs no sg13g2_buf_16; about 330 free-running leaf drivers at 13.1 uW less each, about 110 upper buffers at 8.7 uW less, and 4.4 pF less input capacitance on the levels above
     - -5.5 mW
   * - padding of each clock gate behind its output instead of in front
     - 590 buffers at 5.9 uW each switch at the full rate in front of the gates; behind the gate they switch only while it is open, like the gated leaf trees (0.25 uW a buffer)
     - -3.4 mW
   * - no dummy loads
     - 0.52 mW of free-running dummy loads
     - -0.5 mW
   * - SRAM branches of sg13g2_buf_4, region drivers sg13g2_buf_8
     - a branch drives one macro pin and a region driver one tree root
     - -0.5 mW
   * - total
     -
     - -9.9 mW, about 27.4 mW

The trunk stays sg13g2_buf_16: its nets run up to 1,100 um down the column gaps. The clk_bx delay chain (0.06 mW) matches the clk_bx tree to clk_core's mean and follows that mean by itself. The padding in front of the region drivers (89 buffers) stays in front, because those drivers feed no gate.

The gate padding behind the gate moves each gate's own clock input earlier by its padding, up to five stages of 0.125 ns at slow in the tree stage of 43f4c4f, and the enable paths into the gates lose that much setup. They are short decodes of write pointers and grants, and the tree stage's timing repair and the routed repair rounds see them like any other path.

Clock-tree database
-------------------

The changed tree stage (43f4c4f) was run on release 1.2.1's placed database, which the new flow rebuilds unchanged, and both clock-tree databases were estimated by the same script with the workload activity of release 1.2.1 and placement parasitics (``make power-breakdown POWER_DB=... POWER_PARASITICS=placement``). Clock-network cells that the activity names are given the activity of the pin that drives them, from the clock port down, and each gate's output keeps the activity that its enable gave in the workload.

.. list-table::
   :header-rows: 1

   * - Clock-tree database, estimate at typical
     - Release 1.2.1 (685d864)
     - 43f4c4f
   * - workload power
     - 37.05 mW
     - 25.90 mW
   * - clock network
     - 20.09 mW (3,803 cells)
     - 9.02 mW (2,722 cells)
   * - clk_core leaf trees, free-running
     - 12.17 mW, 440 sg13g2_buf_16
     - 6.55 mW, 214 sg13g2_buf_4 and 226 sg13g2_buf_8
   * - clk_core padding, free-running and gated
     - 3.98 mW, 679 buffers, all free-running
     - 0.24 mW free (44), 0.03 mW gated (412)
   * - dummy loads
     - 0.52 mW (801 cells)
     - none
   * - SRAM branches (clk_core)
     - 0.70 mW, 50 buffers
     - 0.27 mW, 20 buffers
   * - target of the balance, clk_core at slow
     - 2.075 ns
     - 1.927 ns
   * - setup WNS after the stage's repair
     - +0.103 ns
     - +0.131 ns
   * - hold buffers added by the stage
     - 420
     - 403
   * - clk_core skew at slow (make measure on placement estimates)
     - 0.241 ns
     - 0.375 ns

The estimate sits 0.26 mW under sign-off's figure for release 1.2.1, mostly in the combinational logic that the routed repairs add later. The leaf trees saved 5.7 mW against the planned 5.5, the gate padding 3.7 against 3.4. The shorter trees leave a smaller target for the balance, so there are fewer padding stages (456 against 679) and shorter SRAM branches. Skew at slow rose from 0.241 to 0.375 ns (limit 0.6), because the trees no longer have dummy loads and the sg13g2_buf_4 clusters spread more with their load. Every change of the plan therefore went into the next full run, the release build of 43f4c4f.

Routed build of 43f4c4f
-----------------------

One ``make signoff`` on a clean clone of 43f4c4f ran from 20:16 to 22:37. The flow reached its final database at 21:28, with no global-route overflow and no router violation. Sign-off measured the workload power at 26.111 mW, the clock network at 9.09 mW, and met the power goal, but both configurations failed::

   FAIL  slack        38 of 39 items passed, 126 s
           fail setup/func/slow_1p08V_125C: -0.14114 ns (at least 0), gen_channel[18].u_capture.read_pointer[0]$_DFFE_PN0P_/Q to gen_group[2].u_pairing.close_code[1]$_DFF_PN0_/D; 14 of 17700 endpoints miss, by 0.5493 ns in all
   FAIL  clocks       26 of 28 items passed, 336 s
           fail slew/func/typ_1p20V_25C: 163.07 ps (at most 150), gen_group[0].u_matcher.gen_queue[5].entry_age_base[0]$_DFF_PN0_/CLK; 2 of 8577 pins over
   FAIL  record       13 of 17 items passed, 0 s
           fail power_mw: 26.111, recorded as 37.309 (within 0.746)

The record failed as it must, since runs/signoff.csv still held release 1.2.1's figures. Every other check passed, DRC and LVS included, and so did every project check, the crossing measurement and the hand-off check.

The setup misses are 7.4 ns paths from the channel capture registers into the pairing registers of group 2, launched at 2.053 ns and captured at 1.888 ns at slow. The clk_core skew at slow had grown from 0.330 to 0.439 ns on the routed trees (limit 0.6), because the sg13g2_buf_4 clusters and the missing dummy loads spread the leaves of a region more. The three repair rounds ended at -0.559, -0.098 and -0.141 ns: each round's repair met its estimate, and its rerouted nets came back worse. The two slow clock pins hang on one sg13g2_buf_8 of a gated tree whose cluster runs along a macro edge (0.185 pF).

Further rounds on the routed database of that build, each in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS at slow, flow's extraction
     - Result
   * - data-path repair with a setup margin of 0.15 ns
     - -0.028 ns
     - the repair reached +0.075 ns by its estimate; a new path (queue_following to current_wrap) missed after rerouting
   * - a second such round
     - -0.133 ns
     - the repair on that path came back 0.1 ns worse from the router
   * - clock slew repair, data-path slew repair and useful skew on registers under 0.05 ns
     - -0.028 ns (sign-off the same)
     - 22 registers delayed, four clock buffers upsized; clocks and the power goal passed (26.241 mW); queue_following to current_wrap missed again after the slew repair's rerouting
   * - clock slew repair and useful skew on registers under 0.1 ns, no data-path repair
     - 0.000 ns, hold +0.016 ns
     - 32 registers delayed, 54 nets routed again

The last form became the fourth repair round of e075c21. It gives each clock buffer whose clock pins see more than 0.18 ns of slew at slow the next size up (four buffers, all to sg13g2_buf_16), and puts a buffer in front of the clock pin of every register with less than 0.1 ns of setup slack, as long as the hold of that register's D pin at every corner and the setup of the paths that it launches keep 0.05 ns. The test leaves out the register's scan input (SCD), whose hold the delay shortens as well. The delay is sg13g2_buf_4 (about 0.12 ns at slow) or, where that is not enough, sg13g2_buf_2, sg13g2_buf_1 or sg13g2_dlygate4sd1_1. The skew at slow rose to 0.480 ns, because a delayed register (gen_group[2].u_pairing.close_pending_time[10]) became the latest sink. The routed figures of the release build are in the run record Release 1.3 build and sign-off.
