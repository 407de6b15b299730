Quagga-TDC integration notes
============================

Quagga-TDC is delivered as one flat hard block, ``quagga_tdc``, in IHP SG13G2, with its six SRAM macros inside. It is the whole digital side of the 32-channel drift-tube front-end chip. The analog strip lies along its south edge, the serializer at its south-east corner, and the chip's clock generator, timing decoder and slow control to its north. What the block does at its ports is specified in the Quagga-TDC interface document, and how it is built in the Quagga-TDC specification.

Release 1.4 is signed off: ``make signoff`` on a clean checkout of 8b6310f, with an empty build folder, built the flow's layout and then the crossing ECO on its final database, ended SIGNOFF PASS on both sign-off configurations, and every project check passed on the ECO's final database (run record Release 1.4 builds, Release build of 8b6310f). The hand-off views were then written from that database, the hand-off check passed with 3,000 port checks within 50 ps, and the clk_bx to clk_core measurement passed at every corner.

Release 1.4 mends the faults of release 1.3 in the APB copies and in the matcher's retirement of aged accepts (run record Faults of release 1.3). Its exceptions between asynchronous clocks end only at the first stages of the synchronizers and at the registers that load the two qualified APB words, instead of covering whole clock pairs, and sign-off counts 31 timing exceptions in its constraints against 23 in release 1.3. Release 1.4 is a new layout of the changed RTL. Its pins, abstract outline, supply straps and port budgets are those of release 1.3, while the clock arrivals, timing models, parasitics, power and scan chains below are the new layout's. Every figure below is from the release 1.4 build unless it names another. Release 1.3 (e075c21), release 1.2.1 (685d864), release 1.2 (6075b0a) and release 1.1 (6bdd386) were signed off on their own commits, and release 1.0, the layout of 0f6a7a5, was not.

Outline and placement
---------------------

The die is 2,537.76 x 1,160.46 um, fixed by the frozen outline of the specification. It is placed upright (R0) with its south edge facing the strip, because the south pin order follows the strip's positions from the west and ends with the serializer's pins at the east end. Signal pins are on Metal2, 2.4 um apart, on the north and south edges only. The pin order is the one of the Quagga-TDC specification (Floorplan, Pins), and the hand-off file pin_order.txt gives every pin with its edge, direction, layer and coordinates.

Inside the block, signals are routed on Metal1 to TopMetal1. The abstract obstructs every routing layer from Metal1 to TopMetal1 over the whole outline, except for openings over the TopMetal1 supply straps, so no chip wire may cross the block on those layers. TopMetal2 belongs to the chip grid. Over the block it carries only the chip's supply straps at the positions given under Power, and chip signals must not be routed over the block on it either.

Clocks
------

All four clocks enter at pins on the north edge, and their generators are outside the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Source
     - Pin position on the north edge
     - Relation
   * - clk_core
     - 120.24 MHz
     - 8.3167
     - chip clock generator
     - middle, with clk_bx
     - synchronous with clk_bx
   * - clk_bx
     - 40.08 MHz
     - 24.9501
     - timing decoder
     - middle, east of clk_core
     - rises with every third rising edge of clk_core
   * - clk_ro
     - 80.16 MHz
     - 12.4750
     - serializer PLL
     - 0.85 of the edge from the west end, with rst_ro_n
     - asynchronous to every other clock
   * - pclk
     - 20 MHz
     - 50.0
     - slow control
     - 0.25 of the edge, with the APB pins
     - asynchronous to every other clock

Every port is sampled or driven on the rising edge of its clock. In scan shift the tester drives all four clock ports at 20 MHz instead (see Scan and test).

Insertion delay
~~~~~~~~~~~~~~~

The port budgets of the block count from the mean arrival of each clock at the block's registers. A chip clock tree that treats a block clock pin as one sink must therefore deliver the edge to that pin early by the mean register arrival below, so that the block's registers see the edge together with the chip's own. The latest arrival is the insertion delay that the specification limits to 2.7 ns. The trees are the same in both modes, and so are these figures.

.. list-table:: Clock arrival inside the block, from the pin, in ns (release 1.4 build of 8b6310f, the ECO's final database, sign-off's extraction at each corner, scripts/measure_clocks.tcl)
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean at registers, slow
     - Mean, typical
     - Mean, fast
     - Latest, slow
     - Latest, typical
     - Latest, fast
   * - clk_core
     - 8,247
     - 1.906
     - 1.205
     - 0.810
     - 2.178
     - 1.347
     - 0.898
   * - clk_bx
     - 17
     - 1.789
     - 1.120
     - 0.762
     - 1.855
     - 1.168
     - 0.799
   * - clk_ro
     - 87
     - 1.478
     - 0.924
     - 0.623
     - 1.486
     - 0.929
     - 0.626
   * - pclk
     - 244
     - 1.179
     - 0.734
     - 0.484
     - 1.233
     - 0.766
     - 0.507

The sinks include the SRAM clock pins, which the skew schedule places early on purpose (see Hand-off views). ``make measure`` writes these figures for the final database into reports/measure_clocks.txt of the build.

clk_bx against clk_core
~~~~~~~~~~~~~~~~~~~~~~~

clk_bx and clk_core must reach the block's pins edge-aligned, every rising edge of clk_bx together with a rising edge of clk_core. The block's constraints define both clocks at their pins with no source latency and no skew between them, and time the trigger messages from clk_bx into clk_core as ordinary synchronous paths. These paths lie inside the block, so the timing model does not show them, and the chip's timing run cannot check them. The skew that the chip leaves between the two pins adds directly to them, so it must stay within their slack.

A clk_core edge that arrives after the clk_bx edge takes from the hold slack of these paths, and a clk_bx edge that arrives after the clk_core edge takes from their setup slack. The chip may deliver either clock up to 0.25 ns after the other at every corner: every clk_bx to clk_core register path has at least 0.25 ns of hold slack and of setup slack at slow, typical and fast. The crossing ECO reaches that window by delay cells at the data pins of the capturing clk_core registers (the specification, Crossing ECO), 13 of them in release 1.4, one at each of the registers u_trigger.acc_bunch[11:0] and u_trigger.toggle_seen.

.. list-table:: Slack of the clk_bx to clk_core register paths, in ns (release 1.4 build of 8b6310f, the ECO's final database, sign-off's extraction at each corner, func constraints, one corner a session, ``make measure-crossing``)
   :header-rows: 1

   * - Corner
     - Hold slack, the most by which clk_core may lag
     - Binding hold path
     - Setup slack, the most by which clk_bx may lag
     - Binding setup path
   * - slow
     - 0.945
     - u_trigger.bunch[5] to u_trigger.acc_bunch[5]
     - 2.536
     - u_trigger.message_toggle to u_trigger.event_count[15]
   * - typical
     - 0.556
     - u_trigger.bunch[3] to u_trigger.acc_bunch[3]
     - 4.707
     - u_trigger.message_toggle to u_trigger.event_count[15]
   * - fast
     - 0.347
     - u_trigger.bunch[3] to u_trigger.acc_bunch[3]
     - 5.917
     - u_trigger.message_toggle to u_trigger.event_count[15]

The fast corner binds, and leaves 0.097 ns beyond the window. The hold slack already includes the block's hold uncertainty of 50 ps. There is no register path from clk_core into clk_bx. ``make measure-crossing`` writes these figures into reports/measure_crossing.txt beside the final database, and fails on any slack under 0.25 ns. The flow's own layout, before the crossing ECO, has 0.394, 0.228 and 0.142 ns of hold slack at slow, typical and fast (u_trigger.bunch[9] to u_trigger.acc_bunch[9]), and fails that measurement at typical and fast.

Ports and budgets
-----------------

The constraints assume an sg13g2_buf_8 driving each clock port, an sg13g2_buf_4 driving every other input, and a load of 20 fF on every output, in both modes. They apply 5% on-chip variation to cell and net delays, and a setup uncertainty of 3% of each period with a hold uncertainty of 50 ps. Another driver or load changes the port timing in both directions, since a faster input also takes from hold, so the hand-off views must then be made again from constraints that state it.

Each budget counts from the mean arrival of its clock at the block's registers. The constraints take as reference the register whose arrival lies nearest the clock's mean at every corner, which the sign-off command's SDC helper finds when they are read. The hand-off SDC files restate every budget from the clock port as a plain number, one file for each mode and corner. Every minimum delay is 0.

.. list-table:: Functional mode (func)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - hit bus
     - hit_lead[31:0], hit_lead_fine[159:0], hit_trail[31:0], hit_trail_fine[159:0]
     - clk_core
     - 3.3
     -
   * - readout
     - ro_data[15:0], ro_valid
     - clk_ro
     -
     - 5.6
   * - readout
     - ro_ready
     - clk_ro
     - 6.875 (5.6 before the next edge)
     -
   * - trigger
     - trg_l1a, trg_bcr, trg_ecr
     - clk_bx
     - 11.2
     -
   * - APB
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0]
     - pclk
     - 25.0
     -
   * - APB
     - apb_prdata[31:0], apb_pready, apb_pslverr
     - pclk
     -
     - 25.0
   * - scan
     - scan_in[4:0], scan_out[4:0]
     - clk_core
     - 4.1584
     - 4.1584
   * - scan
     - scan_in[5], scan_out[5]
     - clk_bx
     - 12.4751
     - 12.4751
   * - scan
     - scan_in[6], scan_out[6]
     - clk_ro
     - 6.2375
     - 6.2375
   * - scan
     - scan_in[7], scan_out[7]
     - pclk
     - 25.0
     - 25.0
   * - test controls
     - scan_en, scan_mode
     - none
     - held at 0
     -
   * - resets
     - rst_core_n, rst_ro_n, presetn
     - clk_core, clk_ro, pclk
     - 0, and at most 8.3167 ns from the pin to any register
     -

.. list-table:: Scan shift mode (shift), every clock at 50 ns
   :header-rows: 1

   * - Clock
     - Inputs, max 25 ns
     - Outputs, max 25 ns
   * - clk_core
     - hit bus, scan_in[4:0]
     - scan_out[4:0]
   * - clk_bx
     - trg_l1a, trg_bcr, trg_ecr, scan_in[5]
     - scan_out[5]
   * - clk_ro
     - ro_ready, scan_in[6]
     - ro_data[15:0], ro_valid, scan_out[6]
   * - pclk
     - APB inputs, scan_in[7]
     - APB outputs, scan_out[7]

In shift, scan_en and scan_mode are held at 1, and each reset has an input delay of 25 ns on the clock of its own logic and at most 50 ns from its pin to any register. The resets have no hold check in either mode.

The timing models hold no driver, load, port delay or uncertainty of their own. Each input instead takes the slew that its stated driver gives it, and each clock pin the load into which its stated driver has its delay in the flat design. Their setup and hold arcs are measured with the 5% derates already in place, so the chip must not derate them again (``set_timing_derate -cell_check 1.0`` on the block's instance). Their delay arcs take the chip's derates as any cell does.

Resets
------

All three resets are active low. Each may be asserted at any time, alone or with the others, asynchronously to every clock, and released asynchronously, because the block synchronizes the release into every clock that the reset clears. A reset must stay asserted for at least 250 ns with all four clocks running, since the derandomizer's pointers are cleared only by a handshake between clk_core and clk_ro.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - After the release
   * - rst_core_n
     - the clk_core and clk_bx logic, the pclk copy of the counters, and through the derandomizer reset every word not yet sent
     - Hit strobes and trigger inputs are taken from the third edge of their clock. clk_core works with the reset configuration until the first copy from pclk, within 1.6 us.
   * - rst_ro_n
     - the readout, and through the derandomizer reset every word not yet sent
     - The first half-word sent is the upper half of a header.
   * - presetn
     - the APB configuration registers, but not the counters
     - apb_pready rises at the third pclk edge, so an access phase that ends at that edge gets one wait state and every later one none. clk_core takes the reset configuration with the next copy.

The resets may be released in any order. Frames flow only once both rst_core_n and rst_ro_n are released, since the derandomizer reset lasts until both have ended. A frame cut by a reset is lost whole, and the receiver discards a header that is not followed by a trailer before the next header.

The derandomizer reset is started by the AND of the rst_core_n and rst_ro_n pins. When one is released and the other asserted a few nanoseconds later, the synchronizer of one side can take that short release while the other misses it. The side that takes it leaves its hold for one cycle of its clock and moves no pointer and no word, so the ports show the same as for overlapping resets, and no time is needed between releasing one and asserting the other (Quagga-TDC specification, Resets). The reset_release run of the testbench sweeps that gap from 0 to 13.8 ns in both orders.

With scan_mode high the synchronizers are bypassed and the reset pins reach the registers directly, so that the tester controls every reset (see Scan and test).

Power
-----

The block has two supplies, VDD at 1.2 V nominal (1.08 V at the slow corner and 1.32 V at the fast one) and VSS. The SRAM array supply is tied to VDD inside the block. The block's supply pins are its vertical TopMetal1 straps, 33 of each net, 4.0 um wide, 75.6 um apart for each net and running the height of the core. Measured from the die's west edge, the VSS straps are centred at 40.32 + 75.6 k um and the VDD straps at 78.12 + 75.6 k um, for k = 0 to 32. The abstract shows them as the VDD and VSS pins.

The chip grid feeds the block through horizontal TopMetal2 straps, VDD and VSS alternating, 150 um apart for each net. Measured from the die's south edge, the VDD straps must lie at y = 75 + 150 k um (k = 0 to 7) and the VSS straps at y = 150 + 150 k um (k = 0 to 6), with a via onto every block strap of the same net that they cross. This gives 264 feed points on VDD and 231 on VSS. The block has no ring and no other supply connection. The block's IR-drop figure assumes exactly these feed points, which scripts/power_sources.tcl writes into signoff/power_sources.toml from the final database (``make power-sources``). A chip grid at another pitch or offset needs that file written again for its crossings and the drop analysed again.

Static IR drop is counted from the feed points to the cells, at the activity of the sustained workload run. The drops of the block and of the chip grid down to the feed points add, so the two levels share the requirement's static budget of 2.5% per rail (30 mV at 1.2 V).

.. list-table:: Supply figures (sign-off run of the ECO configuration in the release 1.4 build of 8b6310f, typical corner)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - static IR drop in the block at the workload's activity
     - 0.040% (0.48 mV)
     - 0.042% (0.50 mV)
   * - share of the 2.5% budget used by the block
     - 1.6%
     - 1.7%
   * - left to the chip grid down to the feed points
     - 2.460%
     - 2.458%
   * - workload power
     - 26.44 mW
     - 26.44 mW
   * - mean current at 1.2 V
     - 22.0 mA
     - 22.0 mA

The crossing ECO's 13 delay cells add 0.5 uW to the workload power of the flow's layout (26.4373 mW against 26.4367 mW in the two sign-off runs of the release 1.4 build) and leave both IR drops as they were. Release 1.3 drew 26.27 mW (21.9 mA). Release 1.2.1 drew 37.31 mW (31.1 mA), and the clock trees of release 1.3 account for that difference (run record Clock network power). The mean current is the workload power divided by the nominal supply. The flow makes no dynamic analysis, so no peak current has been produced. The sign-off run's IR check writes the static current of every grid segment and pin (ir/VDD.current.csv and ir/VSS.current.csv in its report folder), which ``make signoff`` produces for the release build.

Scan and test
-------------

Every flip-flop is scanned, in eight chains, each in one clock domain. Chain i runs from scan_in[i] to scan_out[i]. The clk_core chains each take one vertical strip of the core, and every chain starts and ends at the north side of its region, with a port buffer beside each scan pin.

.. list-table:: Chains (release 1.4 build of 8b6310f)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 4
     - clk_core
     - 1,647 (chains 0, 1 and 3) or 1,648 (chains 2 and 4)
   * - 5
     - clk_bx
     - 17
   * - 6
     - clk_ro
     - 85
   * - 7
     - pclk
     - 244

The clock-tree stage (``make cts``) writes the chain lengths into reports/scan_chains.txt of the build, and the order of the flip-flops in every chain, from scan_in to scan_out, into scan_chains.txt. No chain ends on a synchronizer stage, so every scan_out is driven by a flip-flop of its own chain's clock.

The chip's test controller drives the block as follows:

.. list-table::
   :header-rows: 1

   * - Phase
     - scan_mode
     - scan_en
     - Clocks
   * - functional operation
     - 0
     - 0
     - as under Clocks
   * - shift
     - 1
     - 1
     - all four clock ports at 20 MHz, clk_core and clk_bx from one source and in phase
   * - capture
     - 1
     - 0
     - pulses no closer than 50 ns

scan_en and scan_mode must change only while all four clocks are stopped, because no mode times a path from either of them. In shift a scan_in may arrive up to 25 ns after the edge of its chain's clock, and a scan_out is valid 25 ns before the next edge, as in the shift table above. The shift constraints time every register path at 50 ns with scan_mode high, so capture at the shift period is covered and a faster capture is not. With scan_mode high the three reset pins reach the registers directly. The controller holds them high and steady while it shifts, since a reset pin that falls clears its registers at once. Loading the longest chain takes 1,648 x 50 ns = 82.4 us.

In functional operation scan_en and scan_mode must be held low. scan_en also opens every clock gate, and scan_mode bypasses every reset synchronizer.

Hand-off views
--------------

``make handoff`` writes every view from the final database, the ECO's by default, into its handoff/ folder (build/quagga_tdc_eco/handoff/ for release 1.4), and ``make handoff-check`` reads each one back in a fresh session and holds each model's port timing to the flat netlist's within 50 ps. The rules are in flow/handoff.mk. ``make signoff`` writes and checks them after the sign-off command, since the SPEF views are copies of the extraction that the command made.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - quagga_tdc.gds
     - the routed block with the SRAM layouts merged, as sign-off checks it, with filler cells and no density fill; sign-off's DRC did not check density, so the chip's fill and density run must cover the block's area
   * - quagga_tdc.lef
     - abstract: outline, 511 signal pins on Metal2, VDD and VSS on the TopMetal1 straps, obstructions on Metal1 to TopMetal1
   * - quagga_tdc_func_slow.lib, quagga_tdc_func_typ.lib, quagga_tdc_func_fast.lib, quagga_tdc_shift_slow.lib, quagga_tdc_shift_typ.lib, quagga_tdc_shift_fast.lib
     - timing model for each mode and corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C with the SRAM's -55 C view), with VDD and VSS as supply pins
   * - quagga_tdc.v, quagga_tdc_pg.v
     - routed netlist with scan chains and hold buffers, without and with supply connections, fill cells left out
   * - quagga_tdc_slow.spef, quagga_tdc_typ.spef, quagga_tdc_fast.spef
     - extracted parasitics for each corner, copies of the extraction that sign-off timed, which ``make handoff`` refuses when it is older than the final database
   * - quagga_tdc_func_slow.sdc, quagga_tdc_func_typ.sdc, quagga_tdc_func_fast.sdc, quagga_tdc_shift_slow.sdc, quagga_tdc_shift_typ.sdc, quagga_tdc_shift_fast.sdc
     - the committed constraints resolved on the final database, with every budget restated from the clock port as a number
   * - pin_order.txt
     - every signal pin with its edge, direction, layer and x and y in um, west to east along each edge
   * - skew_schedule.txt
     - every scheduled clock pin with its planned and routed arrival and offset at slow and fast, and the path that needs it

The shift models differ from the func models at the reset pins, whose setup arcs move by several nanoseconds when scan_mode bypasses the synchronizers. A chip run of the test mode must therefore read the shift models.

The skew schedule is internal to the block. Its SRAM clock pins are early by plan, which the timing models already contain, and the chip has nothing to balance for them. The file is handed over as the record of the routed arrivals against the plan of the Quagga-TDC specification (Skew schedule).
