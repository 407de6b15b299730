Quagga-TDC integration notes
============================

Quagga-TDC is delivered as one flat hard block, ``quagga_tdc``, in IHP SG13G2, with its six SRAM macros inside. It is the whole digital side of the 32-channel drift-tube front-end chip, between the analog strip to its south, the serializer at its south-east corner, and the chip's clock generator, timing decoder and slow control to its north. Its behaviour at the ports is given in the Quagga-TDC interface document, and its design in the Quagga-TDC specification.

The block has no hierarchy of its own, so the chip times it through its Liberty model alone, and flat timing across a hierarchy does not apply.

Outline and pins
----------------

The outline is a rectangle with its long side south, about 2.2 times as wide as it is high. The first synthesis sets its size, which the floorplan step reports. Routing inside the block uses Metal1 to TopMetal1, and nothing is drawn on TopMetal2.

Pins are on Metal2, 2.4 um apart, on the north and south edges only. Each group is centred at the fraction of its edge, from the west end, that flow/pin_order.txt gives, and that file is the pin order handed over.

.. list-table::
   :header-rows: 1

   * - Edge
     - Centre
     - Group
     - Pins, west to east
   * - south
     - 0.0144 + 0.02875 p
     - strip position p (0 to 31), channel c = 8 x (p % 4) + p / 4
     - hit_lead[c], hit_lead_fine[5c] to [5c+4], hit_trail[c], hit_trail_fine[5c] to [5c+4]
   * - south
     - 0.965
     - readout
     - ro_data[0] to ro_data[15], ro_valid, ro_ready
   * - north
     - 0.04
     - scan
     - scan_mode, scan_en, scan_in[0] to scan_in[7], scan_out[0] to scan_out[7]
   * - north
     - 0.25
     - APB
     - presetn, pclk, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr
   * - north
     - 0.50
     - core and bunch clocks
     - clk_core, clk_bx
   * - north
     - 0.56
     - trigger
     - rst_core_n, trg_l1a, trg_bcr, trg_ecr
   * - north
     - 0.85
     - readout clock
     - rst_ro_n, clk_ro

The south order follows the strip, which presents the channels in tube order with four tube layers interleaved, and the serializer, whose pins face the east end of that edge.

Supplies
--------

The block has two supplies, VDD at 1.2 V nominal (1.08 V at the slow corner and 1.32 V at the fast one) and VSS. The SRAM array supply is tied to VDD inside the block. The block's vertical TopMetal1 straps are its supply pins, and the LEF abstract shows them.

The chip grid's TopMetal2 straps run horizontally over the block, VDD and VSS alternating, at a pitch of 150 um for each net. The chip feeds the block only where those straps cross the block's TopMetal1 straps, with no ring and no other connection, so a block of core height H receives about H / 150 um straps of each net (seven of each at 1,100 um). The block's static IR drop limit of 2.5% per rail (30 mV at 1.2 V) is the block's share, counted from those crossings to the cells with the sustained workload's activity. The drop in the chip grid down to the crossings belongs to the chip's own share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin
   * - clk_core
     - 120.24 MHz
     - chip clock generator
     - north edge, middle
   * - clk_bx
     - 40.08 MHz
     - chip clock generator, edge-aligned with every third clk_core edge
     - north edge, middle
   * - clk_ro
     - 80.16 MHz
     - serializer PLL
     - north edge, east part
   * - pclk
     - 20 MHz
     - slow control
     - north edge, with the APB pins

clk_core and clk_bx must arrive at the block's pins edge-aligned, and the chip routes them as a matched pair. The block's constraints give both no source latency and time the paths between them as synchronous, so any skew between the two pins adds directly to that boundary, which keeps about 0.1 ns of hold margin at the fast corner. clk_ro and pclk are asynchronous to every other clock, and the block synchronizes every crossing. Inside the block the insertion delay from each clock pin is at most 2.7 ns, and the Liberty model carries it.

Drivers, loads and port budgets
-------------------------------

The constraints assume an sg13g2_buf_8 driving each clock port, an sg13g2_buf_4 driving every other input, and a load of 20 fF on every output. A stronger driver or a smaller load keeps the budgets, and a weaker driver or a larger load needs the constraints to be rerun.

Budgets count from the mean arrival of the clock at the block's registers, and the Liberty model relates them to the clock pins. The minimum input and output delays are 0 at every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget at the block's pins
   * - hit bus
     - hit_lead, hit_lead_fine, hit_trail, hit_trail_fine
     - clk_core
     - inputs valid 3.3 ns after the edge
   * - readout
     - ro_data, ro_valid
     - clk_ro
     - outputs valid 5.6 ns before the capturing edge
   * - readout
     - ro_ready
     - clk_ro
     - input valid 6.875 ns after the edge (5.6 ns before the next)
   * - trigger
     - trg_l1a, trg_bcr, trg_ecr
     - clk_bx
     - inputs valid 11.2 ns after the edge
   * - APB
     - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata in, apb_prdata, apb_pready, apb_pslverr out
     - pclk
     - 25 ns input and output delay
   * - scan
     - scan_in[i], scan_out[i]
     - the chain's clock
     - half the period each way, in both modes
   * - resets
     - rst_core_n, rst_ro_n, presetn
     - none
     - asynchronous, see Resets

In scan shift every port is held to half the shift period (25 ns) each way.

Resets
------

All three resets are active low. Each may be asserted at any time, alone or with the others, asynchronously to every clock, and released asynchronously, because the block synchronizes the release into every clock that the reset clears. A reset must stay asserted for at least 250 ns with all four clocks running, since the derandomizer's pointers are cleared only by a handshake between clk_core and clk_ro.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
   * - rst_core_n
     - the clk_core and clk_bx logic, and every word not yet sent
   * - rst_ro_n
     - the readout, and every word not yet sent
   * - presetn
     - the APB registers

With scan_mode high the synchronizers are bypassed and the reset pins reach the registers directly, so that the tester controls them.

Scan
----

The block has full scan with eight chains, each in one clock domain. In shift, scan_en and scan_mode are held high and all four clock ports run at 20 MHz. In functional operation both are held low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 4
     - clk_core
   * - 5
     - clk_bx
   * - 6
     - clk_ro
   * - 7
     - pclk

Chain i runs from scan_in[i] to scan_out[i]. scan_en selects the scan path and opens every clock gate, and scan_mode bypasses the reset and derandomizer synchronizers. The chains are stitched after placement, and the flow reports their lengths. The longest clk_core chain holds about 1,970 flip-flops.

Hand-off views
--------------

Each view is built from a clean checkout by the make target named, into build/quagga_tdc/handoff/. None is produced yet, and all are to be produced by the flow.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Target
   * - GDS
     - the routed block with the SRAM macros merged
     - ``make gds``
   * - LEF abstract
     - outline, pins, TopMetal1 supply straps, routing blockages
     - ``make lef``
   * - Liberty timing model
     - one per corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C with the SRAM's -55 C view), from the routed design with extracted parasitics
     - ``make liberty``
   * - netlist
     - routed Verilog netlist with scan chains and hold buffers
     - ``make netlist``
   * - SPEF
     - extracted parasitics at the slow and fast corners
     - ``make spef``
   * - SDC
     - functional and shift constraints, written with the port budgets resolved to numbers
     - ``make sdc``
   * - pin order
     - flow/pin_order.txt
     - in the repository
   * - skew schedule
     - each scheduled clock pin's planned and routed arrival at the slow and fast corners
     - ``make skew``

``make handoff`` builds every view. The constraint sources take the mean clock arrival from the sign-off tool when they are read, so the SDC handed over is the one written out by the flow rather than the source files.
