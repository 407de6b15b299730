Clock distribution across the macro field
=========================================

The routed design of b18747b missed every clock target by its routed clock nets: clk_core insertion 2.947 ns at slow against 2.7, skew 1.041 / 0.828 / 0.718 ns at slow / typical / fast against 0.6, and 690 scheduled pins outside 150 ps, with SRAM clock pins 1.00 to 1.47 ns early. At placement estimates the same tree had 2.094 ns and 0.552 ns. Three causes were read from the stages' scripts. The column gaps were hard blockages, so no clock buffer stood between the macro rows and every branch into a channel ran around or over a macro. The routing stage gave clock nets Metal4 and Metal5 only, and Metal4 is blocked over every macro, so a clock net could cross a macro row only on horizontal Metal5 and detoured through the gaps. The tree builder ran over the whole clock with obstruction awareness off, and the early SRAM taps were grafted onto the finished tree.

Structure
---------

The clock-tree stage of 8b9da0f builds clk_core from the floorplan, found by query:

- a root buffer at the clk_core pin, and a trunk along the north band to the top of each column gap, down its lane to a driver at the channel's height and on to a driver at the top of the south band (sg13g2_buf_16, trunk nets at twice the width and spacing);
- the gaps become an exclusive region (clock_lanes) in place of the blockages, and only the trunk buffers join its group, so logic and repair buffers stay out as before;
- nine regions (north band, west and east channels, the middle channel in two halves, four columns of the south band), each with one driver for its registers and one for its clock gates, fed from the nearest trunk driver;
- the tree builder makes only the leaf trees, below each region driver and each clock gate (clock_tree_synthesis -clk_nets);
- every register driver and every clock gate is then padded with sg13g2_buf_4 in front until the mean arrival of its registers meets the latest one of its clock in the first round (0.136 ns a stage at slow, two rounds);
- each SRAM clock pin of clk_core is branched from the channel driver of the nearer gap, each clk_ro pin from its pin, with the buffer count and first buffer size that miss the plan least;
- clk_bx, clk_ro and pclk are one region each, balanced the same way; clk_ro's registers are padded by five stages to make room for its early SRAM pins, and clk_bx is delayed to the clk_core mean.

Clock nets are routed on Metal2 to Metal5, and the tree is sized and estimated with the mean RC of those layers. The routing stage and the routed-design repair now read the constraints after the parasitics, as sign-off reads them.

Results
-------

The first trial (build folder of its own, before the fixed balance target) was judged at global route, with the estimates of global_route -allow_congestion on Metal2 to Metal5:

::

   EVAL slow clk_core sinks  8245 insertion 2.420 mean 2.254 skew 0.351
   EVAL slow clk_core scheduled 349 misses>150ps 4
   EVAL fast clk_core sinks  8245 insertion 1.218 mean 1.046 skew 0.272

The committed stage then ran from placement to the routed design on 8b9da0f with eight threads: clock tree 24 minutes (437 hold buffers in its repair), global route with no overflow (4.21 m estimated) and -0.175 ns setup, detailed route with 0 violations and 0 antenna violations after three rounds. The project's clock and schedule scripts read the routed design after the first repair round (8_eco1, its own extraction at nominal RC, func mode):

::

   func  slow  clk_core   8245      2.002      1.793    0.424
   func  typ   clk_core   8245      1.293      1.170    0.268
   func  fast  clk_core   8245      0.918      0.820    0.200
   func  slow  pclk        240      1.115      1.039    0.153
   CLOCK TREE CHECK PASSED
   SKEW SCHEDULE CHECK FAILED: 30 misses

.. list-table::
   :header-rows: 1

   * - Figure, routed design
     - b18747b (final)
     - 8b9da0f (after one repair round)
   * - clk_core insertion delay at slow (ns)
     - 2.947
     - 2.002
   * - clk_core skew at slow / typical / fast (ns)
     - 1.041 / 0.828 / 0.718
     - 0.424 / 0.268 / 0.200
   * - SRAM clock pin offsets at slow (ns, plan -0.95)
     - -1.00 to -1.47
     - -0.81 to -0.94
   * - SRAM clock pin offsets at fast (ns, plan -0.50)
     - -0.44 to -0.81
     - -0.35 to -0.44
   * - matcher registers from the mean at slow (ns, plan 0)
     - +0.29 to +0.50
     - -0.06 to +0.16
   * - scheduled pins outside 150 ps
     - 690
     - 30 (data_word registers, +0.152 to +0.160 ns)

The picture shows the routed clk_core tree of 8_eco1 over the floorplan: trunk dark, SRAM branches red, leaf nets light blue, lanes yellow.

.. image:: images/clock_tree_eco1.png

Not finished
------------

The run did not reach a final database, so no sign-off run was made on it and the shift mode was not measured. The first repair round's antenna round stopped with DRT-0352 (input route guides congested), and the stage kept the design as routed before it, with 94 antenna violations. The second round stopped in the detailed router:

::

   INSTTERM: (INST/CELL/TERM/NET) clk_core_east_south sg13g2_buf_16 X clk_core_east_south_net
   [ERROR DRT-0206] checkConnectivity error.

Both follow from the repair's clock-buffer fanout split, which also cut trunk nets: it gave twins to clk_core_west_channel (11 loads), clk_core_east_channel (9) and to the tree builder's first buffers below the region drivers (up to 32 loads), and rerouted 3,957 nets. The next steps are to hold every trunk and leaf buffer to the fanout limit of 8 in the clock-tree stage itself (the trunk drivers and the tree builder's top buffers), so that the repair finds nothing to split, and to give the 30 late read-data registers' leaves their own balance. Setup after routing (-1.870 ns before the first repair round) was not read further in this run.
