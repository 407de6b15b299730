Quagga-TDC specification
========================

Quagga-TDC is the digital side of a 32-channel drift-tube front-end chip. It timestamps each channel's leading and trailing strobes from the analog strip, pairs them into hit words, keeps each group's hits in an L1 buffer, selects the hits in a programmable window around each level-1 accept (or passes every hit in triggerless mode), frames them and hands the frames to the serializer. It is built flat in IHP SG13G2 as the block ``quagga_tdc``. What is seen at the ports and registers is specified in the Quagga-TDC interface document; this document gives the design behind it.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - EDGE_FIFO_DEPTH
     - 4
     - records in each channel's edge FIFO (top-level parameter, 2 to 6)
   * - D (DISORDER_CYCLES)
     - 96
     - largest number of clk_core cycles by which a hit can be written to its bank after a hit with a later leading time
   * - PAIR_TIMEOUT_CYCLES
     - 20
     - coarse age at which a pending leading edge with an empty edge FIFO is closed
   * - EVENT_AGE_LIMIT
     - 768
     - coarse age of an accept at which a bank ends its search
   * - RETIRE_MARGIN
     - 4
     - clk_core cycles that an accept may spend between its clk_bx capture and the matchers' queues
   * - SLICE_CYCLES
     - 256
     - length of a triggerless window
   * - TRIGGER_FIFO_DEPTH
     - 8
     - accepts whose trailers are not yet written, the one being framed included
   * - MATCH_FIFO_DEPTH
     - 4
     - words in each matcher's output FIFO

D bounds the time from a hit's leading coarse time to its write into the bank, and so also the disorder between hits. A hit's trailing edge comes at most 16 cycles after its leading edge, or the leading edge is closed at 20 cycles. Its record then waits behind the other records of its channel, at most EDGE_FIFO_DEPTH takes in all (a record that gives two hit words is taken twice), and the round-robin serves each channel within eight cycles. The closing slot adds up to eight more, and the capture, pairing and write stages five. At the chosen depth of 4 this gives 20 + 32 + 8 + 5 = 65 cycles, and at the largest accepted depth of 6 it gives 81, which D = 96 still covers. An assertion in ``l1_buffer`` checks the bound on every write.

Every modular compare is exact because no time compared is more than 2,047 cycles from another. A retained word is at most EVENT_AGE_LIMIT + OFFSET + D + RETIRE_MARGIN = 768 + 1,023 + 96 + 4 = 1,891 cycles old, and a window end is never more than 255 cycles after its stamp.

Units
-----

channel_capture
~~~~~~~~~~~~~~~

Each of the 32 instances registers its channel's 12 inputs at every clk_core edge. When either strobe is high and the channel is enabled in CHANNEL_MASK, the next stage forms a 25-bit edge record and pushes it into the edge FIFO.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [24]
     - leading edge present
   * - [23]
     - trailing edge present
   * - [22]
     - lost: at least one record of this channel was dropped since the previous stored record
   * - [21:10]
     - coarse time of the sampling edge
   * - [9:5]
     - leading fine code
   * - [4:0]
     - trailing fine code

A record that finds the FIFO full is dropped whole, its edges are counted in EDGES_LOST, and the next record stored carries the lost flag. The FIFO entries are clocked through ``clock_gate``, enabled by the push.

coarse_counter
~~~~~~~~~~~~~~

Four copies of a free-running 12-bit counter, one for each quarter of the south band, so that the capture registers read a local copy. Only rst_core_n clears them, so all four always hold the same value. Synthesis keeps the copies apart. A unit that reads a pipelined copy of the count adds the pipeline depth back, so that every unit agrees on C(n) as the interface document defines it.

pairing_unit
~~~~~~~~~~~~

Each of the four units serves the eight channels of one group (group g holds channels 8g to 8g + 7) and keeps one pending leading edge per channel. In each cycle it takes at most two records from different channels: one that produces a hit word and one that only opens a pending leading edge. Each kind is chosen round-robin over the channels. It writes at most one hit word per cycle to its L1 bank.

A record is processed in this order:

1. If the channel has a pending leading edge and the record carries the lost flag, the pending edge is closed as a flagged hit with code 1.
2. If a leading edge is still pending and the record's first edge is a leading edge, the pending edge is closed with code 3.
3. If a leading edge is still pending and the record's first edge is a trailing edge, the hit is closed with its width, or flagged with code 2 when the width is 512 bins or more.
4. Any remaining leading edge becomes pending, and a remaining trailing edge after it in the same record closes it at once as a hit.
5. A trailing edge with no pending leading edge is discarded.

Within a record the trailing edge is first when its fine code is smaller than the leading fine code. A record that would give two hit words gives the first in one cycle and is taken again in a later cycle for the second. A pending leading edge whose coarse age has reached PAIR_TIMEOUT_CYCLES while its channel's edge FIFO is empty is closed with code 3 through the closing slot. The pending registers are clocked through ``clock_gate``.

l1_buffer
~~~~~~~~~

Each of the four banks is a RM_IHPSG13_2P_512x32_c2_bm_bist behind ``sram_2p_512x32``, used as a ring of 512 words. Port A writes one hit per cycle at the write pointer, and port B belongs to the matcher. Both pointers are 10 bits, the top bit being the wrap bit, so a full ring (512 words between head and write pointer) is told from an empty one. A hit that finds the ring full is dropped, counted in HITS_DROPPED and flagged in the next trailer. The write pointer that the matcher sees excludes the word written in the current cycle.

Sustainable rate
^^^^^^^^^^^^^^^^

Port B serves both retirement and the searches, one word per cycle, so the hit rate that a bank holds without loss is bounded by that port as well as by its 512 words. Take a bank written at r hits per clk_core cycle and searched once every A cycles, with the window's OFFSET and WIDTH in coarse cycles. A search reads every word from the window start up to the first word later than the window end plus D, which are the words of WIDTH + D + 2 coarse cycles, and takes one more cycle to return to the head. If the write side has not yet passed the window end plus D, the search waits for it. A search therefore holds the port for

.. math::

   T = \max\bigl(r\,(\mathrm{WIDTH} + D + 2) + 1,\; \mathrm{WIDTH} + 2D + 2 - \mathrm{OFFSET}\bigr)

cycles. The second term allows for the longest write delay, D, and counts only when OFFSET is less than WIDTH + 2D + 2. Every word is also retired once, which takes another cycle of the port, so each accept interval needs rA + T cycles of it. The head does not move while a search reads the window, so at the end of a search the bank holds the words of OFFSET + 2 RETIRE_MARGIN + T cycles, because the head can lie up to RETIRE_MARGIN cycles before the window start and the accept reaches the matcher up to RETIRE_MARGIN cycles after its stamp. One word is added for rounding. A bank keeps every hit while both of these hold:

.. math::

   rA + T \le A, \qquad r\,(\mathrm{OFFSET} + 2\,\mathrm{RETIRE\_MARGIN} + T) + 1 \le 512

The envelope assumes that the readout takes the frames as fast as the accepts make them, that is all banks' matched words, about r(WIDTH + 1) each, plus header and trailer in at most A/3 words, since the readout sends one word every three clk_core cycles. A slower readout fills the matcher output FIFOs and stops the searches for longer. The reference model gives both bounds and the highest rate (``within_envelope``, ``sustainable_rate``), and runs the port cycle by cycle under the same rules (``bank_cycles``).

.. list-table::
   :header-rows: 1

   * - Accept interval A (cycles)
     - OFFSET
     - WIDTH
     - Highest r (hits per cycle)
     - T (cycles)
     - Words at the end of a search
     - Bound
   * - 3 (every clk_bx cycle)
     - 300
     - 60
     - 0.012
     - 3
     - 5
     - port
   * - 30
     - 300
     - 60
     - 0.154
     - 25
     - 52
     - port
   * - 300
     - 300
     - 60
     - 0.653
     - 104
     - 270
     - port
   * - 3,000
     - 300
     - 60
     - 0.950
     - 151
     - 437
     - port
   * - 141 (47 clk_bx cycles)
     - 900
     - 40
     - 0.502
     - 70
     - 492
     - port
   * - 3,000
     - 1,023
     - 255
     - 0.431
     - 153
     - 512
     - depth
   * - 256 (triggerless)
     - 256
     - 255
     - 0.246
     - 193
     - 114
     - port, with the write wait

No rate of one hit per cycle is sustained once the bank is searched, since rA + T then exceeds A. A burst at one hit per cycle is held while OFFSET + 2 RETIRE_MARGIN + 1, plus the T of every search during the burst, stays within 512 words. With OFFSET 250 and WIDTH 100 that admits one search (458 words) and not two.

Above the first bound each search starts further behind its accept than the one before, and the bank holds more words at every accept until it is full. The interface document gives what the ports then show. The growth per accept is not derived here. The run record of release 1.2.1 gives the hits that the rate run's bank dropped just outside the envelope. The rate run holds a bank at half a hit per cycle with OFFSET 900 and WIDTH 40, searched every 47 clk_bx cycles (A = 141, inside the envelope) and every 46 (A = 138, outside it).

matcher
~~~~~~~

Each matcher owns port B of its bank. It keeps its own queue of accepts (stamp, window start, window end), filled by the trigger unit, and works through them in order. The search for one accept starts at the head, reads one word per cycle and consumes nothing. A word matches when its coarse leading time t satisfies (t - start) mod 4,096 <= (end - start) mod 4,096, and is pushed into the output FIFO. The search ends on the first word with (t - end) mod 4,096, read as a signed 12-bit number, greater than D, or on reaching the write pointer once (now - D - end), read the same way, is positive. It then pushes an end marker.

Port B samples the matcher's next-pointer value at the edge that loads the pointer register, and the read data is registered at the next edge, so the decision on a word comes two cycles after its address. The two words read after the word that ends the search are discarded, and a full output FIFO makes the matcher stop and later read again from the first word not yet decided. While idle, the matcher keeps the head word read, so that a new accept is compared against it at once.

The head is the oldest retained word. It is retired while its coarse time lies before the reference start, (reference - t) read as a signed 12-bit number being positive. The reference start is the window start of the oldest accept that the matcher has not finished, or, with none waiting, now - RETIRE_MARGIN - OFFSET (SLICE_CYCLES in triggerless mode). An accept whose age has reached EVENT_AGE_LIMIT counts as finished for this purpose, and its reference start becomes start + age - EVENT_AGE_LIMIT. This keeps the accept's own offset, because the offset in force can be lower than that of the accepts queued behind it. In the cycle that takes an accept from the queue already aged, the reference start stays where it was. Retirement runs whenever port B reads the head word, which every search does first, and in any cycle in which no search reads, including a search stopped by a full output FIFO.

A search still open when its accept's age reaches EVENT_AGE_LIMIT is abandoned, and its end marker carries the timeout flag. An accept that reaches the front of the queue already that old gets only the end marker. The aged status of a queued accept is sticky, so that an accept that waits more than 2,048 cycles during a long readout stall is not taken for a young one when its 12-bit age wraps. A search that has found its stop word and waits only for room for its end marker counts as finished, and its marker carries no timeout flag.

Retirement reads the head through port B, so it retires at most one word per cycle. The rate that a bank sustains while it is searched is derived under l1_buffer.

trigger_unit
~~~~~~~~~~~~

The clk_bx part registers trg_l1a, trg_bcr and trg_ecr, keeps the bunch counter, and records each sampled accept or event counter reset together with its bunch ID, toggling a flag. The clk_core part sees the toggle at the first clk_core edge after the clk_bx edge. That path is timed as a synchronous one-cycle path, and no synchronizer is used. It keeps the event counter, stamps the accept, computes the window from the configuration, and writes the accept into the packer's queue and the four matchers' queues together. An accept that finds the packer's queue full is dropped. In triggerless mode the same part makes the slice accepts.

packer
~~~~~~

The packer takes accepts in order from its queue. For each it writes the header, then merges the four matcher output FIFOs round-robin, one word per cycle, until it has the end marker of every matcher, and writes the trailer. It writes the derandomizer at most one word per cycle and stalls while the ring is full. While the derandomizer reset holds the ring, it keeps consuming the matcher outputs, drops the frame in progress and every frame that it starts until the hold ends, and counts each in FRAMES_DROPPED.

derandomizer
~~~~~~~~~~~~

A ring of 1,024 words in two RM_IHPSG13_2P_512x32_c2_bm_bist (address bit 9 selects the SRAM), written through port A on clk_core and read through port B on clk_ro. The 11-bit pointers cross as Gray codes through two-stage synchronizers. The pointers have no asynchronous reset. Each side is held, and clears its pointer synchronously, by the derandomizer reset:

1. The AND of rst_core_n and rst_ro_n is synchronized into each clock, assertion and release alike. While it shows a reset, that side holds: the packer sees the ring full, the readout sees it empty.
2. Each side's hold is synchronized into the other clock. A side clears its pointer once it holds and sees the other side hold, so neither pointer changes while the other side still reads it.
3. Each side leaves the hold when the synchronized reset is released. The minimum reset length of 250 ns leaves both clears done before either side leaves it.

In scan mode the synchronizers are bypassed.

readout
~~~~~~~

On clk_ro, the readout reads the next word from the derandomizer as soon as the synchronized write pointer shows one, and sends it as two halves. It reads ahead, so that with ro_ready high it sends one half at every edge. When the derandomizer reset begins, it finishes the word at its output and discards what it has read ahead.

apb_regs
~~~~~~~~

The APB registers live on pclk. A request and acknowledge handshake copies the configuration registers to clk_core continuously, and a second handshake copies the counters from clk_core to pclk. Both handshakes are four-phase. The sender takes its word through a clock gate whose enable is a register, sets a taken flag at the same edge, and raises the request at the next edge only if the flag is still set. The receiver loads the word at the edge at which its synchronized request is high and its acknowledge is low, and the acknowledge follows the synchronized request. The sender lowers the request once the acknowledge arrives and takes the next word once request and synchronized acknowledge are both low. The word is therefore unchanged from one sender cycle before the request rises until the acknowledge has fallen again, so each copy is complete and consistent.

A reset of the sender clears the taken flag and the request asynchronously. A reset asserted at the edge that takes the word, or within its aperture, can leave that word with some bits of the old values and some reset values, but the cleared flag keeps it from being requested, and a new word is taken after the release. A reset asserted at the request edge can let the receiver load only the word taken one cycle earlier, before the reset. A reset thus only lowers a request, and a falling request loads nothing.

The pclk side of the status handshake and the pclk copy of the counters are not reset by presetn and have no asynchronous reset. They follow rst_core_n through u_core_running, a two-stage synchronizer into pclk without a reset of its own. While it shows rst_core_n low, the copy and the acknowledge are cleared at each pclk edge and nothing is loaded. presetn alone therefore leaves the counters readable, and no reset edge can cut a load of the copy short.

Each synchronizer step below is counted as three cycles of its clock, as under Resets, with pclk at 50 ns and clk_core at 8.32 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Configuration copy
     - Status copy
   * - word taken to request raised
     - 50 ns
     - 8.32 ns
   * - request to load and acknowledge in the receiver
     - 4 x 8.32 = 33.27 ns
     - 4 x 50 = 200 ns
   * - acknowledge to request lowered in the sender
     - 4 x 50 = 200 ns
     - 4 x 8.32 = 33.27 ns
   * - request lowered to acknowledge lowered
     - 33.27 ns
     - 200 ns
   * - acknowledge lowered to the next word taken
     - 5 x 50 = 250 ns
     - 5 x 8.32 = 41.58 ns
   * - one copy, word to word
     - 566.5 ns
     - 483.2 ns

A write is taken with the next word, at most 566.5 ns after its access phase, and loaded in clk_core 83.3 ns later, within 0.65 us. A counter value is replaced in pclk at most 483.2 + 8.32 + 200 = 691.5 ns after it was taken, and a read returns it one pclk cycle later, so it is at most 0.75 us old. Both are within the 1.6 us of the interface document.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - sram_2p_512x32
     - RM_IHPSG13_2P_512x32_c2_bm_bist; BIST inputs tied off, A_DLY and B_DLY tied to 1, bit masks all ones
   * - clock_gate
     - sg13g2_slgcp_1, test enable from scan_en
   * - sync_2ff
     - two flip-flops in the receiving clock
   * - reset_sync
     - asynchronous assertion, release after two flip-flops, bypassed by scan_mode

Clocking and resets
-------------------

Clocks
~~~~~~

Four clocks enter at pins on the north edge, and their generators are outside the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Source
     - Logic
     - Flip-flops
   * - clk_core
     - 8.3167
     - chip clock generator
     - channel capture, coarse counters, pairing, L1 write and read, matchers, clk_core part of trigger_unit, packer, derandomizer write side, clk_core side of both APB handshakes
     - 8,237
   * - clk_bx
     - 24.9501
     - timing decoder
     - trigger input registers, bunch counter
     - 17
   * - clk_ro
     - 12.4750
     - serializer PLL
     - derandomizer read side, readout
     - 85
   * - pclk
     - 50.0
     - slow control
     - APB registers, pclk side of both handshakes
     - 244

Flip-flops are counted in the scan chains of the synthesized netlist at EDGE_FIFO_DEPTH = 4, synchronizers included.

clk_bx rises with every third rising edge of clk_core. Both clocks are defined at their ports with no source latency, and a path between them is timed as an ordinary synchronous path with no exception. A path launched at a clk_bx edge is captured at the next clk_core edge, 8.3167 ns later, and checked for hold against the clk_core edge that coincides with the launch. The only such paths run from the trigger message registers into the clk_core part of trigger_unit, and no path runs from clk_core to clk_bx. Both clocks enter at the middle of the north edge, and the clk_bx tree is delayed to the mean arrival of clk_core (see Clock tree), so that the boundary needs few hold buffers. The chip may deliver either clock up to 0.25 ns after the other at every corner. Every clk_bx to clk_core register path therefore has at least 0.25 ns of hold slack and of setup slack at slow, typical and fast. In release 1.2 delay cells at the data pins of the capturing clk_core registers give the paths that fell short their hold slack (see Crossing ECO).

clk_ro and pclk are asynchronous to every other clock. Every crossing passes through a two-stage synchronizer in the receiving clock, or is a data word that a handshake holds stable while a synchronized request qualifies it. The exceptions name only the endpoints of the table below. A path from the launching clock to the D pin of a synchronizer's first stage, and a path from the sending registers of a qualified word (u_apb.config_send, u_apb.status_send) to the D pins of the registers that load it (u_apb.triggerless, offset, width and channel_mask in clk_core, the six counter copies in pclk), is bounded by set_max_delay of one clk_core period (8.3167 ns, and 50 ns in shift) with set_false_path -hold. No clock group is declared, so any other path between unrelated clocks is timed as a synchronous path, for setup against the nearest pair of edges that the timer finds and for hold at coincident edges. From clk_ro or pclk to clk_core and from clk_core to pclk those edges lie less than 0.1 ns apart, so such a path fails setup. From clk_core to clk_ro the nearest pair that the timer finds lies about 4.15 ns apart, so a path shorter than that passes timing, but sign-off's constrained check, which requires a bounded delay on every path between unrelated clocks, still fails it.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
   * - clk_core
     - clk_ro
     - derandomizer write pointer, 11-bit Gray code
     - u_derandomizer.u_write_to_ro
   * - clk_ro
     - clk_core
     - derandomizer read pointer, 11-bit Gray code
     - u_derandomizer.u_read_to_core
   * - clk_core, clk_ro
     - clk_ro, clk_core
     - each side's derandomizer hold
     - u_derandomizer.u_hold_to_ro, u_derandomizer.u_hold_to_core
   * - pclk
     - clk_core
     - configuration request, and the 51-bit configuration word that it qualifies
     - u_apb.u_config_request
   * - clk_core
     - pclk
     - configuration acknowledge
     - u_apb.u_config_acknowledge
   * - clk_core
     - pclk
     - status request, and the 96-bit status word that it qualifies
     - u_apb.u_status_request
   * - pclk
     - clk_core
     - status acknowledge
     - u_apb.u_status_acknowledge
   * - clk_core
     - pclk
     - rst_core_n as released by u_reset_core, for the pclk side of the status handshake
     - u_apb.u_core_running
   * - reset ports
     - every clock
     - rst_core_n, rst_ro_n, presetn, and the AND of rst_core_n and rst_ro_n
     - the four reset_sync instances, u_derandomizer.u_run_core, u_derandomizer.u_run_ro

The derandomizer's words cross in the SRAM array, written on port A in clk_core and read on port B in clk_ro. The macro has no timing arc between its ports, and the pointer synchronizers order the accesses as the interface document states under Requests that meet.

Every clock has a setup uncertainty of 3% of its period and a hold uncertainty of 50 ps. Insertion delay, from the clock pin to every flip-flop and macro clock pin, is at most 2.7 ns at every corner and in both modes. Skew within each domain is at most 0.6 ns, apart from the pins of the skew schedule. Both are measured on the routed design with sign-off's extraction of each corner.

Clock tree
~~~~~~~~~~

The macro rows block Metal1 to Metal4 across the whole core width but for the two column gaps, which are the only way across them below Metal5. A tree built over the whole clock sends its branches around the macros, and its estimates do not see those detours. clk_core is therefore built from the floorplan in three levels: a trunk of placed buffers that runs along the north band and down the two gaps, a pair of region drivers in each of nine regions, and leaf trees below the region drivers and the clock gates. The stage finds the macros, gaps and channel by query, and the tree builder makes only the leaf trees. Every trunk buffer is an sg13g2_buf_16, since the trunk nets run up to 1,100 um down the column gaps, and every region driver an sg13g2_buf_8, since it drives the root of one leaf tree.

.. list-table::
   :header-rows: 1

   * - Trunk buffer
     - Place
     - Drives
   * - clk_core_root
     - top row of the north band, at the clk_core pin
     - both gap-top buffers and the north region's drivers
   * - clk_core_west_top, clk_core_east_top
     - top row of the north band, on the centre line of its gap
     - the channel driver and the macro driver of its gap
   * - clk_core_west_channel, clk_core_east_channel
     - in its gap, at the middle of the channel's height
     - the drivers of the channel regions beside its gap, and its south driver
   * - clk_core_west_macros, clk_core_east_macros
     - in its gap, one row above the channel driver
     - the branches to the SRAM clock pins
   * - clk_core_west_south, clk_core_east_south
     - on the centre line of its gap, one row below the lower macro row
     - the drivers of two south regions

The SRAM branches have a driver of their own so that no trunk net has more than 8 loads, the kit's fanout limit, which binds clock nets too. The trunk buffers in the gaps belong to the clock lanes (see Floorplan, Macros and bands).

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Fed from
   * - north
     - the north band
     - clk_core_root
   * - channel_west
     - channel of the west column
     - clk_core_west_channel
   * - channel_middle_west
     - west half of the middle column's channel
     - clk_core_west_channel
   * - channel_middle_east
     - east half of the middle column's channel
     - clk_core_east_channel
   * - channel_east
     - channel of the east column
     - clk_core_east_channel
   * - south_0, south_1
     - the two west quarters of the core width, south of the channels
     - clk_core_west_south
   * - south_2, south_3
     - the two east quarters, south of the channels
     - clk_core_east_south

Each region has one driver for its flip-flops and one for its clock gates, each placed at the centre of its sinks. clk_bx, clk_ro and pclk clock small areas near their pins, so each is one region fed from its pin.

Clock nets are routed on Metal2 to Metal5, and the trees are sized and estimated with the mean RC of those layers. Metal5 crosses the macro rows, and Metal1 is left to the cells. Every clock net, the trunk included, uses the default width and spacing. A rule of twice the width and spacing on the trunk was tried, and the incremental detailed routing of the routed-design repairs could not keep those nets connected.

The tree builder makes one leaf tree below each region driver and each clock gate, with sink clusters of at most 8 within 80 um, avoiding the macros. A cluster is driven by an sg13g2_buf_4 and the levels above it by sg13g2_buf_8, and no dummy loads are added. The sizes follow from the load and from the power of a free-running buffer. A cluster has at most 8 flip-flop clock pins of 2.94 fF and about 150 um of wire at 0.15 fF/um, about 47 fF in all, on which an sg13g2_buf_4 gives a transition of about 65 ps at typical and 100 ps at slow, against the clock slew limit of 150 ps, which it would reach at about 0.14 pF. A level above drives at most 8 sg13g2_buf_4 inputs of 3.70 fF and up to about 600 um of wire, about 120 fF, on which an sg13g2_buf_8 gives about 75 ps at typical. On clk_core a free-running buffer draws, at typical with its own output switching, the internal power of the table below, and every femtofarad that switches each cycle costs 0.173 uW more. An sg13g2_buf_16 in each cluster, as in release 1.2.1, drew 12.2 mW in the 440 free-running leaf buffers of clk_core, and the tree builder's dummy loads 0.5 mW (runs/clock_power.rst).

.. list-table::
   :header-rows: 1

   * - Buffer
     - Input capacitance (fF)
     - Internal power, free-running on clk_core (uW)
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

 Every clock net that still has more than 8 loads is then split below its driver. Its loads are halved along the longer side of their spread until each part has 8 or fewer, and each part gets a buffer of the driver's size at its centre. The fanout limit is met here because a split made after routing cuts routed clock nets. The tree builder puts a leaf buffer at its tree's branch point, and where a clock gate's flip-flops lie on both sides of a macro row that point falls on the macro and the buffer was legalized to the macro's edge, up to about 770 um from its flip-flops. A buffer that drives only flip-flop or latch clock pins and stands more than 100 um from their centre is therefore moved to that centre before the balance.

The units are balanced at the slow corner on placement estimates. A unit is the flip-flop driver of a region or a clock gate, and its arrival is the mean over the flip-flops below it. Clock gates are units of their own because their trees differ by up to a level, with 2 to 97 flip-flops behind a gate. Each unit is padded with sg13g2_buf_4 until its mean meets the latest unit mean of its clock, taken in the first round and kept as the target. A region's flip-flop driver is padded in front, and a clock gate behind its output, so that a gate's padding switches only while the gate is open. In front of the gates, release 1.2.1's 590 padding buffers drew 3.4 mW. A gate's own clock input is then earlier than its flip-flops by its padding, up to about 0.6 ns at slow, which the enable paths into the gates give up from their setup slack. A padding stage is about 0.13 ns at slow, so the coarse balance leaves a unit up to half a stage from the target. The last padding buffer of each padded unit, the one that drives it, is therefore tried at every size from sg13g2_buf_1 to sg13g2_buf_16, and each unit keeps the size whose mean comes nearest the target.

The SRAM clock pins of the skew schedule are taken off their clock nets before the trees are built and branched after the balance, so that they skip the region and leaf levels and arrive early. A clk_core pin is branched from the macro driver of the nearer gap, and a pin of the middle column from the gap on its side of the core's centre line. The branch is a chain of sg13g2_buf_4 spaced evenly from the driver toward the pin, each driving one buffer or the macro pin. Its length (1 to 16 buffers) and the size of its first buffer (sg13g2_buf_2, sg13g2_buf_4 or sg13g2_buf_8) are those that miss the pin's slow and fast figures least, counted from the mean flip-flop arrival of the clock. The clk_ro tree is too shallow for an early pin, so its flip-flop driver is first padded until the mean of its flip-flops lies at least the planned offset plus 0.1 ns after the arrival of a pin branched from the clk_ro pin through a single buffer. The two clk_ro SRAM pins are then branched from the clk_ro pin in the same way. The matcher registers of the schedule are planned at nominal latency and take part in the balance like any other.

Last, the clk_bx tree is delayed with sg13g2_buf_8 on its pin net until the mean arrival of its flip-flops meets the mean of clk_core at slow. The trigger message registers launch into clk_core at the same edge, so equal means leave that boundary with few hold buffers.

Clock gates
~~~~~~~~~~~

Every gate is a ``clock_gate`` (sg13g2_slgcp_1) whose test enable is scan_en, so that every gated register shifts in scan. No other gating is inserted by synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated registers
     - Enable
     - Gates
   * - channel_capture
     - each edge FIFO entry
     - push into that entry
     - 32 x EDGE_FIFO_DEPTH
   * - pairing_unit
     - each channel's pending leading edge
     - either grant to that channel
     - 32
   * - matcher
     - each accept queue entry
     - push into that entry
     - 32
   * - matcher
     - current accept (window bounds, stop, wait and age bases)
     - load of the next accept
     - 4
   * - matcher
     - each output FIFO entry
     - push into that entry
     - 16
   * - packer
     - each accept queue entry
     - push into that entry
     - 8
   * - apb_regs, pclk
     - CONTROL, WINDOW and CHANNEL_MASK, one gate each
     - write access to that register
     - 3
   * - apb_regs, pclk
     - configuration word sent, status copy
     - configuration capture, status load or rst_core_n seen low
     - 2
   * - apb_regs, clk_core
     - clk_core copy of the configuration, status word sent
     - configuration load, status capture
     - 2

At the chosen depth of 4 there are 228 gates, which clock 6,382 of the 8,577 flip-flops of all four clocks (the synthesized netlist of the trial placement).

Resets
~~~~~~

All resets are active low and asserted asynchronously. Each ``reset_sync`` follows its input low at once and releases its output at the second rising edge of its clock after the input rises. What each reset does at the ports is given in the interface document under Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizers
     - Clears
   * - rst_core_n
     - u_reset_core (clk_core), u_reset_bx (clk_bx), then u_apb.u_core_running (pclk)
     - every clk_core and clk_bx register that has a reset, including the coarse counters, the clk_core copy of the configuration and the clk_core side of both APB handshakes, through u_apb.u_core_running the pclk side of the status handshake and the pclk copy of the counters, and it starts the derandomizer reset
   * - rst_ro_n
     - u_reset_ro (clk_ro)
     - readout, and it starts the derandomizer reset
   * - presetn
     - u_reset_apb (pclk)
     - APB registers and the pclk side of the configuration handshake
   * - derandomizer reset
     - u_derandomizer.u_run_core, u_derandomizer.u_run_ro, u_derandomizer.u_hold_to_core, u_derandomizer.u_hold_to_ro
     - both derandomizer pointers, synchronously, once both sides hold

The derandomizer pointers, all derandomizer synchronizers and the two handshake data words have no reset, so that no reset clears a register that another domain reads. The pclk side of the status handshake has no asynchronous reset and is cleared synchronously, as under apb_regs. The derandomizer reset is synchronized into each clock on assertion as well as on release, and its steps are given under derandomizer.

A reset must last until every clock that it clears has run three cycles and until every handshake that it starts has settled. The derandomizer handshake takes the longest of the internal steps. Times below are from the assertion, with each synchronizer step counted as three cycles of its clock (two stages and up to one cycle of phase).

.. list-table::
   :header-rows: 1

   * - Derandomizer step
     - clk_core side
     - clk_ro side
   * - the AND of the resets reaches the side's hold
     - 3 x 8.32 = 24.95 ns
     - 3 x 12.48 = 37.43 ns
   * - the side sees the other side's hold
     - 37.43 + 3 x 8.32 = 62.38 ns
     - 24.95 + 3 x 12.48 = 62.38 ns
   * - the pointer is cleared at the next edge
     - 62.38 + 8.32 = 70.70 ns
     - 62.38 + 12.48 = 74.85 ns

Both pointers are cleared at most 74.85 ns after the assertion. Each hold also lasts at least one cycle of its clock after the release, so a reset this long leaves both clears done before either side leaves its hold.

.. list-table::
   :header-rows: 1

   * - Reset
     - Three cycles of each clock cleared
     - Handshakes
     - Need
   * - rst_core_n
     - clk_core 24.95 ns, clk_bx 74.85 ns
     - derandomizer 74.85 ns, pclk copy of the counters and status acknowledge cleared through u_apb.u_core_running 3 x 50 + 50 = 200 ns
     - 200 ns
   * - rst_ro_n
     - clk_ro 37.43 ns
     - derandomizer 74.85 ns
     - 74.85 ns
   * - presetn
     - pclk 150 ns
     - configuration request seen low and acknowledge lowered in clk_core 4 x 8.32 = 33.27 ns
     - 150 ns

The minimum of 250 ns in the interface document exceeds the longest need by 50 ns, so one figure serves each reset alone and all of them together. The clocks must run during the reset, because the derandomizer pointers are cleared only by the handshake and the pclk copy of the counters only at pclk edges.

One reset released as the other is asserted
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When one of rst_core_n and rst_ro_n is released and the other is asserted g ns later, the AND of the two is high only for g. u_run_core takes this short release when a clk_core edge samples the AND high, and u_run_ro when a clk_ro edge does, so the two sides can disagree. With g under one clk_core period (8.32 ns) either side can take it alone. From 8.32 to 12.48 ns the clk_core side always takes it and the clk_ro side may miss it, and from 12.48 ns both take it.

A side that takes the release leaves its hold two edges after the first edge that sampled it, for one cycle of its clock for each edge that sampled the AND high. It then holds again and clears its pointer again once it sees the other side hold. Nothing moves meanwhile:

1. Both pointers are zero, because the earlier reset lasted at least 250 ns and so completed the clears.
2. The clk_ro side reads only when the synchronized write pointer differs from its own, which it does not.
3. After rst_core_n, the packer has no word to write. The clk_core logic leaves its reset at the same edge as the hold, and an accept reaches the packer three clk_bx edges later at the earliest.
4. Before rst_core_n, the clk_core side can write only at the second edge after its hold ends, which needs g above two clk_core periods (16.63 ns). The clk_ro side then has taken the release as well, and the case is that of rst_core_n alone in mid-traffic.

A release taken by one side only is therefore not seen at the ports. The derandomizer reset ends once the later reset has ended, frames are dropped and counted in FRAMES_DROPPED as for two resets with no gap, and the first half sent afterwards is the upper half of a header. No minimum time is needed between releasing one reset and asserting the other, and each reset still lasts at least 250 ns. The reference model gives the cycles for which each side leaves its hold (``one_sided_release``).

Scan mode
~~~~~~~~~

With scan_mode high, every ``reset_sync`` passes its reset input straight to its output, and the derandomizer's two holds and the hold exchange all take the AND of rst_core_n and rst_ro_n directly. The tester then controls every reset from the pins, and the synchronizer flip-flops are only scan cells. scan_mode and scan_en are held low in functional mode, where the constraints set them to 0 by case analysis.

Trigger latency budget
----------------------

The bound is counted in clk_core edges from the clk_bx edge that captures trg_l1a to the derandomizer write of the first matched word, for an accept whose first match is the oldest word of its bank, with the derandomizer and readout empty and the packer idle. The frame has one header word, so the first matched word follows it by one edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - trg_l1a captured in clk_bx
   * - 1
     - accept seen in clk_core, window bounds computed
   * - 2
     - bounds registered in the matchers, the head word already read is compared
   * - 3
     - match registered in the matcher's output FIFO, header written into the derandomizer
   * - 4
     - first matched word written into the derandomizer

Edge 4 leaves six of the ten cycles unused. The testbench measures the latency at the ports, since the edges inside are not visible there. The figure is

   L = ceil((t_valid - t_capture - 3 x 12.475 ns) / 8.3167 ns)

where t_capture is the clk_bx edge that samples trg_l1a high and t_valid is the clk_ro edge that transfers the upper half of the first matched word, with ro_ready held high. The 3 clk_ro periods are the readout latency that the interface document states. Only accepts that find the derandomizer and the readout empty are measured, because a word queued ahead of the first match adds its own transfer time.

The header's two halves go out ahead of the first matched word, so L exceeds the edge count above. Counted in clk_ro edges after the header's write, the write pointer passes u_write_to_ro at the first and second edges (the first comes up to one clk_ro period after the write), the header is read at the third, its upper half is driven at the fourth, the two halves are transferred at the fifth and sixth, and the first matched word's upper half is transferred at the seventh. With the header at edge 3 this gives L = ceil(3 + (phase + 3 x 12.475) / 8.3167), at most 9. A write that lands just before a clk_ro edge and is missed by the first synchronizer stage adds one clk_ro period, and L is then 10, which meets the bound with no cycle to spare.

Timing budgets at the slow corner
---------------------------------

Setup is budgeted at slow_1p08V_125C, with late cell and net delays raised by 5%, early ones lowered by 5%, and a setup uncertainty of 3% of the capturing clock's period. Hold is checked at slow and fast with 50 ps of uncertainty.

SRAM figures
~~~~~~~~~~~~

The SRAM figures are read from the kit's Liberty views of RM_IHPSG13_2P_512x32_c2_bm_bist at a clock transition of 0.192 ns at slow and 0.112 ns at fast (the fifth index_1 point at each corner), a data transition of 0.0288 ns at slow and 0.0176 ns at fast (the second index_2 point), and for clock to output a load of 5.1 fF (the third index_2 point of the delay table). Each entry is the worse of rise and fall.

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - A_DIN
     - -0.89
     - 1.07
     - 0.41
   * - A_ADDR, B_ADDR
     - -0.74
     - 1.00
     - 0.42
   * - A_MEN, B_MEN
     - 0.30
     - 0.53
     - 0.26
   * - A_WEN
     - 0.30
     - 0.52
     - 0.26
   * - B_REN
     - -0.03
     - 0.56
     - 0.27

Clock to B_DOUT is 6.62 ns at slow (the larger of rise and fall) and 2.38 ns at fast (the smaller). The fastest launch into an SRAM input is a scan flip-flop (sg13g2_sdfrbpq_1) driving the pin directly, with a clock to output of 0.35 ns at slow and 0.17 ns at fast, at a clock transition of 0.174 ns and a 1 fF load.

An SRAM input holds when its clock pin is early by at least the hold time plus 50 ps less the derated clock to output. For A_DIN this is 1.07 + 0.05 - 0.95 x 0.35 = 0.79 ns at slow and 0.41 + 0.05 - 0.95 x 0.17 = 0.30 ns at fast, and for the address pins 0.72 ns and 0.31 ns. The skew schedule places every SRAM clock pin 0.95 ns early at slow and 0.50 ns early at fast, so that even at the edge of its 150 ps tolerance (0.80 ns and 0.35 ns) the direct paths keep 0.01 to 0.08 ns before the derate of the clock paths that the two ends do not share. Inputs that still miss hold on the routed design get delay cells from the hold budget.

Paths
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Path
     - Budget
     - Left for
   * - L1 port B read into the matcher's read-data register
     - 8.3167 - 0.2495 - 1.05 x 6.62 = 1.12 ns with nominal clocks, 2.07 ns with B_CLK 0.95 ns early
     - wire and the register's setup (about 0.3 ns), with the late read-data offset in reserve
   * - read-data register through the window compare and next pointer to B_MEN and B_ADDR
     - 8.3167 - 0.2495 - 0.95 - 0.30 = 6.82 ns to B_MEN, 7.86 ns to B_ADDR, 0.4 ns less if the read-data register is scheduled late
     - about 4 ns of logic and wire, so the loop keeps 2.4 to 2.8 ns
   * - SRAM input hold
     - clock pin early by 0.79 ns at slow and 0.30 ns at fast, as derived above
     - delay cells from the hold budget where the routed design misses
   * - hit inputs to the capture registers
     - 8.3167 - 3.3 - 0.2495 = 4.77 ns
     - input wire and setup, with each register within 150 um of its pins
   * - readout outputs from ro_data and ro_valid
     - 12.475 - 5.6 - 0.374 = 6.50 ns
     - clock to output and wire to the south-east pins
   * - ro_ready into the derandomizer's B_MEN
     - 12.475 - 6.875 - 0.374 - 0.95 - 0.30 = 3.98 ns
     - input wire and the readout's take logic
   * - trigger inputs into clk_bx
     - 24.9501 - 11.2 - 0.7485 = 13.00 ns
     - input wire and setup
   * - APB inputs and outputs
     - 50 - 25 - 1.5 = 23.5 ns each way
     - decode, register setup or clock to output, and wire
   * - clk_bx to clk_core, setup
     - 8.3167 - 0.2495 = 8.07 ns, less the skew between the two trees
     - accept decode, window arithmetic and the event counter
   * - clk_bx to clk_core, hold
     - 0.95 x 0.17 - 0.05 = 0.11 ns at fast, against the capture clock's lateness over the launch clock
     - the trees are balanced to within 0.1 ns, and the 83 clk_core endpoints that still miss get delay cells
   * - matcher output FIFO to the packer, and its pop back
     - 8.07 ns
     - two crossings of about 1,700 um between the west and east channels, and the round-robin
   * - edge FIFO to the pairing unit, and rec_pop back
     - 8.07 ns
     - two crossings of up to half the core width, the FIFO read multiplexer and the round-robin

Port budgets count from the mean clock arrival at the registers, so a register clocked later than the mean loses the difference. The minimum input and output delays are 0 at every port.

Skew schedule
-------------

Clock pins of the SRAM ports and of the matchers' pointer and read-data registers may be offset from the nominal insertion delay. The SRAM clock pins are early, which removes most hold buffers from the SRAM inputs and adds time to the read path. An offset is made of skipped buffers and wire, so it shrinks to about half at the fast corner, and each pin has its own figure at each corner. Hold budgets use the fast figure. A negative offset is early.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Pin
     - Clock
     - Slow (ns)
     - Fast (ns)
     - Path that needs it
   * - gen_group[*].u_l1_bank.u_sram.u_macro/A_CLK
     - clk_core
     - -0.95
     - -0.50
     - hold of A_DIN, A_ADDR, A_MEN and A_WEN from the write stage and write pointer
   * - gen_group[*].u_l1_bank.u_sram.u_macro/B_CLK
     - clk_core
     - -0.95
     - -0.50
     - hold of B_ADDR, B_MEN and B_REN from the matcher, and setup of B_DOUT into the read-data register
   * - u_derandomizer.u_sram*.u_macro/A_CLK
     - clk_core
     - -0.95
     - -0.50
     - hold of A_DIN, A_ADDR, A_MEN and A_WEN from the packer and the write pointer
   * - u_derandomizer.u_sram*.u_macro/B_CLK
     - clk_ro
     - -0.95
     - -0.50
     - hold of B_ADDR, B_MEN and B_REN from the read pointer
   * - gen_group[*].u_matcher.data_word*, data_addr*, data_valid* (read-data register)
     - clk_core
     - 0, late by up to 0.40 if needed
     - 0, late by up to 0.20 if needed
     - setup of B_DOUT into the register, only if the routed read path fails with the SRAM offset alone
   * - gen_group[*].u_matcher.head*, cursor*, fetch_ptr*, streaming*, issue_addr*, issue_valid* (pointer registers)
     - clk_core
     - 0
     - 0
     - the loop to B_ADDR, which an offset would shorten

The slow figure of the SRAM pins is the middle of the 0.9 to 1.0 ns that SRAM hold needs, and the fast figure is about half of it. With the read path at 2.07 ns for wire and setup, the read-data registers are planned at nominal latency, and the late offset is used only if the routed read path fails. Register patterns match the flip-flops that synthesis names after each register.

Each pin's routed arrival must lie within 150 ps of its planned offset at both corners, as a project script measures. The planned offset plus the tolerance stays under the ceiling of 1.2 ns (1.10 ns for the SRAM pins and 0.55 ns for a late read-data register).

Hold repairs caused by the offsets share one buffer budget with the clk_bx to clk_core boundary and scan shift. The whole budget is under 8% of standard-cell area. The flip-flops alone take at least 8,577 x 48.99 = 420,200 um2 at a depth of 4 (sg13g2_dfrbpq_1, before the scan swap), so 8% is at least 33,600 um2.

.. list-table::
   :header-rows: 1

   * - Hold repairs for
     - Endpoints
     - Share of standard-cell area
     - Basis
   * - SRAM inputs
     - 324 (54 on each macro)
     - 2.0%
     - two sg13g2_dlygate4sd3_1 (16.3 um2) on every input would take 10,600 um2, and most inputs need none at the planned offsets
   * - clk_bx to clk_core boundary
     - 83
     - 0.5%
     - one delay cell on each endpoint
   * - scan shift
     - one link for each scan flip-flop
     - 4.0%
     - chains stitched by location link flip-flops of nearby clock leaves
   * - reserve
     -
     - 1.5%
     - port inputs at a minimum input delay of 0 and other misses
   * - total
     -
     - 8.0%
     - the limit is under 8%

The placement estimates put the register trees about 0.24 ns later at slow than they route, while the SRAM branches route as estimated. A clock ECO on the routed design therefore measures every scheduled pin, on the routed extraction scaled as sign-off reads the slow and fast corners (1.12 and 0.88 times its capacitance), and takes the last buffers out of an SRAM branch that lies more than 75 ps from its figure, and feeds a leaf buffer whose scheduled registers are more than 0.12 ns late from the input of its own driver. An SRAM branch that arrives more than 150 ps early has no buffer to give up, so its buffers take smaller sizes instead, from the pin back, wherever the slew at their loads stays within 0.18 ns at slow. A pin that is early by less than that is left alone, because a later SRAM clock takes time from the read path. Only the touched clock nets are routed again, before the timing repairs.

Three routed repair rounds follow, each on the extraction of the round before. A fourth round makes no setup repair on the data path. It repairs the electrical limits as the others do, gives each clock buffer whose clock pins see more than 0.18 ns of slew at slow (about 135 ps at typical, against the limit of 150 ps) the next size, and delays the clock of every register with less than 0.1 ns of setup slack at slow by a buffer in front of its clock pin, where the hold of its D pin at every corner and the setup of the paths that it launches keep 0.05 ns. The scan input of such a register is not part of that test, and its hold is left to sign-off. A clock gate whose enable has less than 0.1 ns of setup slack has its padding buffers moved from behind its output to the front of its clock pin, one at a time and rewired in place, until the enable meets 0.1 ns or its hold would fall under 0.05 ns. The registers behind the gate keep their arrival, since the same buffers still lie between them and the gate's input, so the move costs only the moved buffers' switching while the gate is closed. The round repairs hold last. On the long paths from the channel capture registers into the pairing and matcher registers, whose regions' trees differ by up to 0.24 ns, a data-path repair came back from the router up to 0.13 ns worse than its estimate, while a delayed clock pin moves only its own short net. The registers of the skew schedule are never delayed (runs/clock_power.rst). On the builds of 0f6a7a5 (release 1.0), 51f9159 and 6bdd386 (release 1.1) every scheduled pin meets its figure within 150 ps at both corners, and the hold buffers take 0.92%, 0.97% and 0.98% of the standard-cell area. Release 1.2 (the build of 6075b0a) keeps release 1.1's clock trees, and its 15 crossing delay cells bring the hold buffers to 1.00% (588 cells). Release 1.3 (the build of e075c21) has the clock trees of this section: every scheduled pin meets its figure within 150 ps at both corners (the SRAM clock pins -0.889 to -1.095 ns at slow), the fourth round delays 32 registers and sizes up four clock buffers, and the hold buffers take 0.96% (532 cells, 17 of them crossing delay cells).

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle with its long side south. The core area is

   core area = (cell area + 6 x 150,650 um2) / 0.53

where the cell area is that of the synthesized netlist without the buffers that ABC inserted. The core is 2.2 times as wide as it is high, with the width rounded up to the 0.48 um site and the height to the 3.78 um row. The three macro columns need 3 x 685.49 + 2 x 120 = 2,296.5 um. When the formula gives a core narrower than 2,300 um the width is raised to 2,300 um and the height is kept, so the utilization falls below 53%. The die extends 9.60 um beyond the core at the east and west and 7.56 um at the north and south, and carries no power ring. The first synthesis sets the die size and the utilization, and the floorplan step reports them in reports/floorplan.txt of its build.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen at the netlist of the first full pass (see RTL freeze below). Its synthesized cell area without ABC buffers is 624,085 um2, and with the six macros (903,901 um2) the formula gives a core of 2,518.4 x 1,144.7 um, which rounds to 2,518.56 x 1,145.34 um on the site and row grid. The die is 2,537.76 x 1,160.46 um (2,944,995 um2) and the starting utilization is 53.0%. Every later netlist keeps this outline. The netlist of release 1.4 has 626,676 um2 of cells, for which the formula would give a core of 2,520.6 x 1,145.7 um, and starts at 53.1% in the frozen outline. The floorplan step reports the formula's core and the starting utilization for every build, and the floorplan check fails when the core is not the frozen one.

Macros and bands
~~~~~~~~~~~~~~~~

The six macros (685.49 x 219.77 um, all signal pins on one long edge, Metal1 to Metal4 blocked) stand in three columns of two. In each column the lower macro is mirrored (MX) so that its pins face north and the upper one is placed R0 so that its pins face south, and the channel between them holds the logic of both macros' ports. No macro is rotated, so their Metal4 supply pins stay vertical.

.. list-table::
   :header-rows: 1

   * - Column
     - Position
     - Lower (MX)
     - Upper (R0)
     - Channel
   * - west
     - flush with the west core edge
     - gen_group[0].u_l1_bank
     - gen_group[1].u_l1_bank
     - matchers 0 and 1, L1 write stages 0 and 1
   * - middle
     - centred
     - gen_group[2].u_l1_bank
     - gen_group[3].u_l1_bank
     - matchers 2 and 3, L1 write stages 2 and 3
   * - east
     - flush with the east core edge
     - u_derandomizer.u_sram0
     - u_derandomizer.u_sram1
     - packer, derandomizer pointers, readout

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Height (um)
     - Frozen outline (um)
     - Contents
   * - north band
     - at least 60
     - 63.73
     - trigger_unit, apb_regs
   * - upper macro row
     - 219.77
     - 219.77
     - L1 banks 1 and 3, derandomizer 1
   * - channel
     - at least 300
     - 301.87
     - port logic of the column's two macros, their hold buffers and the two matchers that read them
   * - lower macro row
     - 219.77
     - 219.77
     - L1 banks 0 and 2, derandomizer 0
   * - south band
     - the rest of the core height
     - 340.20
     - channel_capture 0 to 31 in pin order along the edge, the pairing units and coarse counter copies above them, and the readout output stage at the east end

The upper row is placed 60 um below the top of the core and the lower row 300 um below the upper one, each rounded down to the 3.78 um row grid, so the north band and the channel come out slightly larger. A 10 um halo is kept free of rows around each macro, which leaves about 685.49 x 282 = 193,000 um2 of rows in each channel for the logic of its two macros. The channel was first 150 um (89,100 um2 of rows). The two matchers of a column, about 58,500 um2 each after placement, did not fit, so the placer split them across the lower macro row, and their read-data paths crossed it twice and missed setup on the routed design. At 300 um the placer puts each matcher in its channel (runs record Channel height and SRAM port registers).

Each column gap is (core width - 2,056.5) / 2, at least 120 um and about 231 um in the frozen outline, and logic is kept out of it from the bottom of the lower macro to the top of the upper one. Up to the clock tree a hard placement blockage covers each gap, because with a soft one the repair buffers and the legalizer put cells into the gaps. The clock-tree stage then replaces the two blockages with one exclusive region, clock_lanes, whose group holds only the trunk buffers placed in the gaps. The trunk thus crosses the macro rows without a detour, while logic and the repair buffers of every later stage stay out as before. The gaps carry the clock trunk, the pairing outputs up into the channels, the accept broadcast and configuration down from the north band, and the readout from the east channel down to its pins. The three channels lie at one height, so the matcher outputs run east to the packer along the channel band through the gaps. The hit bus, channel capture and pairing stay south of the macros, so no signal crosses a macro. Coarse counter copy g sits in quarter g of the south band and feeds the eight capture positions 8g to 8g + 7.

The first register behind each hit pin (its input register in channel_capture, reached through the port buffer) is placed before global placement and fixed there. Taken in pin order from the west, each takes the free site nearest its pin in the second to ninth rows above the south edge, and the first row is left to the port buffers. The placer then draws the rest of each channel_capture between these registers and its pairing unit. The distance in the hit-input budget is measured from the centre of the pin to the centre of the register, along x plus y, and the floorplan check holds every register to it.

The SRAM port registers are placed and fixed in the same way: every register that drives one SRAM input pin and nothing else (the L1 write stage and its like) and every register whose data input one SRAM output pin drives alone (the read-data registers) takes the free site nearest its pin in the eight rows of the channel nearest the macro's pin edge, within the macro's column. Left to the placer, write-stage registers stood south of their macro and read-data registers across a gap, and their nets broke the SRAM pins' slew and capacitance limits. In the frozen outline these are 248 registers, each at most 23.3 um from its pin.

A repair at any later stage may resize a fixed register. It keeps its buffers, but each fixed cell that it resized gets its own master back in place, so that fixed cells never move: a resized hit register that was legalized ended 151.3 um from its pin at 0f6a7a5. Marking the fixed registers dont_touch instead stopped placement, since the resizer then inserts no buffer ahead of their inputs.

Pins
~~~~

Pins are on Metal2, 2.4 um apart, in groups centred where the order file flow/pin_order.txt places them as a fraction of the edge from its west end. No pin is on the east or west edge.

On the south edge, position p (0 to 31 from the west) carries channel c = 8 x (p % 4) + p / 4, so that each group spans the whole edge. Each position's 12 pins are contiguous, in the order hit_lead[c], hit_lead_fine[5c] to hit_lead_fine[5c+4], hit_trail[c], hit_trail_fine[5c] to hit_trail_fine[5c+4] from west to east, and position p is centred at 0.0144 + 0.02875 p of the edge. The 18 readout pins (ro_data[0] to ro_data[15], ro_valid, ro_ready) follow at the east end, centred at 0.965.

.. list-table::
   :header-rows: 1

   * - North edge, west to east
     - Centre
     - Pins
   * - scan
     - 0.04
     - scan_mode, scan_en, scan_in[0] to scan_in[7], scan_out[0] to scan_out[7]
   * - APB
     - 0.25
     - presetn, pclk, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr
   * - core and bunch clocks
     - 0.50
     - clk_core, clk_bx
   * - trigger
     - 0.56
     - rst_core_n, trg_l1a, trg_bcr, trg_ecr
   * - readout clock
     - 0.85
     - rst_ro_n, clk_ro

Routing layers
~~~~~~~~~~~~~~

Signals are routed on Metal1 to TopMetal1, and clock nets on Metal2 to Metal5 (see Clock tree). Metal1 to Metal5 have tracks on the cells' grid of 0.48 by 0.42 um, and TopMetal1 at a pitch of 2.28 um from an offset of 1.46 um. TopMetal2 has no tracks, and nothing of the block is drawn on it, because it belongs to the chip grid.

Antennas
~~~~~~~~

The SRAM abstract has no antenna values, so before global routing every SRAM input and every gate that an SRAM output drives gets an sg13g2_antennanp beside it. Global routing then repairs antennas in up to five iterations, and every later step that routes wires again (detailed routing, the clock ECO and the four routed repair rounds) follows with up to three rounds of diode insertion and detailed routing until check_antennas finds none. A diode that the repair places across the edge of a clock lane, for a gate beside the gap, is moved just outside the lane and legalized with every other cell locked, before the router connects it. Besides sign-off's antenna check, which runs the kit's deck, a project check runs a copy of that deck on the final GDS in which a diode protects a gate only where the metal being judged, or a lower one, joins them.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width and pitch of each net (um)
     - Purpose
   * - Metal1
     - horizontal
     - 0.44, every row
     - followpin rails of the standard-cell rows
   * - Metal5
     - horizontal
     - 1.8, 37.8
     - straps across the core and over the macros, crossing the macros' Metal4 pins
   * - TopMetal1
     - vertical
     - 4.0, 75.6
     - straps that are the block's supply pins, VDD and VSS 37.8 um apart
   * - TopMetal2
     - none
     -
     - belongs to the chip grid

The TopMetal1 straps are connected to the Metal1 rails and to the Metal5 straps, and the Metal5 straps over the macros to the macros' Metal4 pins. The offset of the TopMetal1 straps is chosen on the site grid to keep every strap as far as possible from the macro edges, because a strap that straddles a macro edge meets only the cut end of a Metal5 strap and gets no via.

The macros' supply pins are vertical Metal4 stripes named VDD!, VDDARRAY! and VSS!, and VDDARRAY! is connected to VDD. VSS! and 8 of the 40 VDD! stripes run the full macro height. The other 32 VDD! stripes cover only the 47.0 um next to the pin edge, and the VDDARRAY! stripes the 166.4 um beyond 53.4 um. A Metal5 VDD strap must therefore cross each of these two bands of every macro, which straps of each net at a pitch of 40 um or less do wherever the macro rows fall. Static IR drop is analysed with the block fed only where the chip's TopMetal2 straps cross its TopMetal1 straps, as the integration notes describe.

Floorplan check
~~~~~~~~~~~~~~~

A project script holds the placed design, and every later database, to the floorplan. It fails on any of these misses:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - outline
     - The core width is within one site (0.48 um) and the height within one row (3.78 um) of the formula under Outline.
   * - macros
     - Each column holds its two macros of the table above, aligned and fixed, the lower one MX and the upper one R0, with every signal pin on the edge that faces the channel. The outer columns are flush with the core edges.
   * - bands and gaps
     - The channel is 280 to 320 um, the north band 50 to 70 um and each column gap at least 120 um.
   * - keep-outs
     - No standard cell lies within the 10 um halo of a macro. Each gap is covered by a placement blockage or by the clock_lanes region, and holds no cell but fill, the buffers of the clock_lanes group and the antenna diodes of that group on a lane buffer's input. The antenna repair rounds put a diode beside the gate that it protects, so a lane buffer's diode stands in its lane and joins the lane group.
   * - pins
     - Every pin is on Metal2 and on the north or south edge, in the order of flow/pin_order.txt, and the south order is the strip order followed by the readout. clk_core and clk_bx lie within 5% of the die width of the middle of the north edge, and clk_ro at least 20% of the width east of it.
   * - hit input registers
     - Each of the 384 hit pins reaches exactly one register through its buffers, within 150 um of the pin.
   * - routing layers
     - Signals use Metal1 to TopMetal1, supply pins TopMetal1 alone, and no supply shape, track or pin is on TopMetal2.
   * - scan
     - Every flip-flop is a scan flip-flop.

Scan
----

Every flip-flop is scanned. Flip-flops are replaced by scan flip-flops after the floorplan, and eight chains are stitched by location at the start of the clock-tree stage, on the detailed placement. No chain crosses a clock domain, and a register behind a clock gate belongs to the gate's source clock. No chain ends on the first stage of a synchronizer, so that scan_out is never driven by a stage that samples another clock. The chains are shared among the domains by flop count, with at least one chain for each domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops at a depth of 4
   * - scan_in[0] to scan_in[4], scan_out[0] to scan_out[4]
     - clk_core
     - 8,237, 1,647 or 1,648 a chain
   * - scan_in[5], scan_out[5]
     - clk_bx
     - 17
   * - scan_in[6], scan_out[6]
     - clk_ro
     - 85
   * - scan_in[7], scan_out[7]
     - pclk
     - 244

scan_en selects the scan input of every scan flip-flop and opens every clock gate. scan_mode bypasses the reset synchronizers and the derandomizer's hold synchronizers, as described under Scan mode. In shift both are held high and every clock port runs at 20 MHz, so the longest chain loads in 1,647 x 50 ns = 82.4 us. The scan ports are timed to half the period of their chain's clock in functional mode and to half the shift period in shift.

RTL freeze
----------

The RTL is frozen. The sources in rtl/ are those of commit 77f7955, the first to pass the testbench, coverage and mutants together, and the first full pass to GDS was built from them. The routed runs have called for no RTL change so far. The misses they show lie in the clock tree, in nets that detour around the macros and in the order in which the repair stage reads its constraints, as the run records describe. The outline above is fixed from the frozen netlist.

A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit message, and brings a new synthesis and a new outline by the same formula.

Crossing ECO
------------

Release 1.2 is a timing ECO on the final database of release 1.1, and leaves its RTL, netlist function, placement, clock trees and constraints as they are. The ECO reads release 1.1's own extraction at the three corners and finds every clk_bx to clk_core register path with less than 0.30 ns of hold slack at any corner, that is the 0.25 ns window and 0.05 ns for the difference from sign-off's extraction. Each such path gets a delay cell (sg13g2_dlygate4sd1_1, sd2_1 or sd3_1, the smallest that reaches 0.30 ns) between its capturing register's data pin and the net that drives it, so that the net's other loads see no delay. The message_toggle net, which also feeds the accept and event counter setup paths, keeps its own timing in this way. A cell that leaves the pin under 0.25 ns of setup slack at slow is reported. The cells are named hold_crossing_N and count against the one hold-buffer budget.

Every cell of release 1.1 is locked while the delay cells are legalized into free sites beside their registers, and only the nets whose pins changed lose their wires and are routed again. Antenna repair, fill, the final database, DEF, netlist, extraction and GDS then follow as in the finishing stage of release 1.1. The sign-off configuration of the ECO holds the same limits, and compares its layout with release 1.1 for ports, logic, placement, clock trees, pins, pin order and outline.
