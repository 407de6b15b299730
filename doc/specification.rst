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
     - 6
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
     - accepts waiting for their frames
   * - MATCH_FIFO_DEPTH
     - 4
     - words in each matcher's output FIFO

D bounds the time from a hit's leading coarse time to its write into the bank, and so also the disorder between hits. A hit's trailing edge comes at most 16 cycles after its leading edge, or the leading edge is closed at 20 cycles. Its record then waits behind the other records of its channel, at most EDGE_FIFO_DEPTH takes in all (a record that gives two hit words is taken twice), and the round-robin serves each channel within eight cycles. The closing slot adds up to eight more, and the capture, pairing and write stages five. At a depth of 6 this gives 20 + 48 + 8 + 5 = 81 cycles, which D = 96 covers. An assertion in ``l1_buffer`` checks the bound on every write.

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

matcher
~~~~~~~

Each matcher owns port B of its bank. It keeps its own queue of accepts (stamp, window start, window end), filled by the trigger unit, and works through them in order. The search for one accept starts at the head, reads one word per cycle and consumes nothing. A word matches when its coarse leading time t satisfies (t - start) mod 4,096 <= (end - start) mod 4,096, and is pushed into the output FIFO. The search ends on the first word with (t - end) mod 4,096, read as a signed 12-bit number, greater than D, or on reaching the write pointer once (now - D - end), read the same way, is positive. It then pushes an end marker.

Port B samples the matcher's next-pointer value at the edge that loads the pointer register, and the read data is registered at the next edge, so the decision on a word comes two cycles after its address. The two words read after the word that ends the search are discarded, and a full output FIFO makes the matcher stop and later read again from the first word not yet decided. While idle, the matcher keeps the head word read, so that a new accept is compared against it at once.

The head is the oldest retained word. It is retired while its coarse time lies before the reference start, (reference - t) read as a signed 12-bit number being positive. The reference start is the window start of the oldest accept that the matcher has not finished, or, with none waiting, now - RETIRE_MARGIN - OFFSET (SLICE_CYCLES in triggerless mode). An accept whose age has reached EVENT_AGE_LIMIT counts as finished for this purpose, and its reference start becomes now - EVENT_AGE_LIMIT - OFFSET. Retirement runs whenever port B reads the head word, which every search does first, and in any cycle in which no search reads, including a search stopped by a full output FIFO.

A search still open when its accept's age reaches EVENT_AGE_LIMIT is abandoned, and its end marker carries the timeout flag. An accept that reaches the front of the queue already that old gets only the end marker.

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

The APB registers live on pclk. A request and acknowledge handshake copies the configuration registers to clk_core continuously, and a second handshake copies the counters from clk_core to pclk. Each copy is loaded only when its request toggle, synchronized into the receiving clock, differs from the acknowledge, while the sender holds the data unchanged, so each copy is complete and consistent.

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
