Quagga-TDC interface
====================

Quagga-TDC timestamps the leading and trailing strobes of 32 drift-tube channels, pairs them into hit words, keeps each group's hits in an L1 buffer, selects the hits that fall in a window around each level-1 accept (or every hit, in triggerless mode), frames them and sends the frames to the serializer as 16-bit halves. This document specifies what is seen at the ports and registers. The design behind it is in the Quagga-TDC specification.

Clocks and time
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Ports timed on it
   * - clk_core
     - 120.24 MHz
     - 8.3167
     - hit_*
   * - clk_bx
     - 40.08 MHz
     - 24.9501
     - trg_*
   * - clk_ro
     - 80.16 MHz
     - 12.4750
     - ro_*
   * - pclk
     - 20 MHz
     - 50.0
     - apb_*

clk_bx rises with every third rising edge of clk_core. clk_ro and pclk are asynchronous to every other clock. Every port is sampled or driven on the rising edge of its clock.

Hit times are counted in fine bins of 1/32 of the clk_core period (260 ps). A time is 17 bits: a 12-bit coarse count in bits [16:5] and the 5-bit fine code in bits [4:0]. The coarse count advances by one at every rising edge of clk_core, is cleared only by rst_core_n and wraps at 4,096. A strobe sampled at clk_core edge n has coarse time C(n), and an accept captured at the clk_bx edge that coincides with clk_core edge m has the stamp C(m). Only differences of coarse times are defined at the ports, and they equal the number of clk_core edges between the two samples, modulo 4,096.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - clk_core, clk_bx, clk_ro, pclk
     - 1
     - in
     -
     - clocks
   * - rst_core_n
     - 1
     - in
     - asynchronous
     - reset of the clk_core and clk_bx logic, active low
   * - rst_ro_n
     - 1
     - in
     - asynchronous
     - reset of the clk_ro logic, active low
   * - presetn
     - 1
     - in
     - asynchronous
     - reset of the pclk logic, active low
   * - hit_lead
     - 32
     - in
     - clk_core
     - leading strobe of channel c on bit c
   * - hit_lead_fine
     - 160
     - in
     - clk_core
     - fine code of the leading strobe of channel c on bits [5c+4:5c]
   * - hit_trail
     - 32
     - in
     - clk_core
     - trailing strobe of channel c on bit c
   * - hit_trail_fine
     - 160
     - in
     - clk_core
     - fine code of the trailing strobe of channel c on bits [5c+4:5c]
   * - trg_l1a
     - 1
     - in
     - clk_bx
     - level-1 accept
   * - trg_bcr
     - 1
     - in
     - clk_bx
     - bunch counter reset
   * - trg_ecr
     - 1
     - in
     - clk_bx
     - event counter reset
   * - ro_data
     - 16
     - out
     - clk_ro
     - readout half-word
   * - ro_valid
     - 1
     - out
     - clk_ro
     - ro_data holds a half-word
   * - ro_ready
     - 1
     - in
     - clk_ro
     - the serializer takes the half-word
   * - apb_psel, apb_penable, apb_pwrite
     - 1
     - in
     - pclk
     - APB control
   * - apb_paddr
     - 12
     - in
     - pclk
     - APB byte address
   * - apb_pwdata
     - 32
     - in
     - pclk
     - APB write data
   * - apb_prdata
     - 32
     - out
     - pclk
     - APB read data
   * - apb_pready, apb_pslverr
     - 1
     - out
     - pclk
     - APB response
   * - scan_en, scan_mode
     - 1
     - in
     -
     - scan shift enable and test mode, held low in operation
   * - scan_in, scan_out
     - 8
     - in, out
     -
     - scan chain ends

Hit bus
-------

Each clk_core edge at which hit_lead[c] is high samples one leading edge of channel c, with its fine code on hit_lead_fine[5c+4:5c]. The same holds for hit_trail[c] and the trailing edge. A strobe high for k edges is k edges. The analog strip presents the edges of a channel alternately, leading first, and at most one of each kind per cycle.

When both strobes of a channel are high at one edge, the fine codes give the order. If the trailing fine code is smaller than the leading one, the trailing edge came first and closes the pending leading edge, and the new leading edge becomes pending. Otherwise the leading edge came first, and the two make one hit of width (trailing fine code minus leading fine code).

A channel whose bit in CHANNEL_MASK is 0 ignores both strobes.

Hit word
--------

A hit is reported once its trailing edge has been paired with its leading edge, or once the leading edge has been closed without one.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:27]
     - channel (0 to 31)
   * - [26:10]
     - leading time: coarse count [26:15], fine code [14:10]
   * - [9:1]
     - width in fine bins (trailing time minus leading time, modulo 2\ :sup:`17`), or a code when the flag is set
   * - [0]
     - flag: no width was measured

A flagged hit has [9:4] zero and one of these codes in [3:1]:

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 1
     - trailing edge lost: an edge of the channel was dropped at its full edge FIFO, so the pending leading edge was closed
   * - 2
     - width overflow: the width was 512 bins or more
   * - 3
     - no trailing edge: a new leading edge came first, or none came before the leading edge timed out (see below)

A trailing edge with no pending leading edge is discarded. A leading edge whose coarse age has reached 20 cycles while its channel's edge FIFO is empty is closed with code 3 through the pairing unit's closing slot, which the other seven channels of the group can hold for up to seven cycles. A trailing edge that arrives before the close is paired (with code 2, since its width is then 512 bins or more), and one that arrives after it is discarded. Seen from the ports, a trailing edge 17 cycles or less after its leading edge is always paired, and one 28 cycles or more after it never is, unless records of the channel are still queued.

Frame
-----

Each accept gives one frame: a header, the hit words whose coarse leading time lies in its window, and a trailer. Hits of one L1 bank appear in the order in which they were written to it, and the hits of the four banks are interleaved in any order. Header and trailer have bit 0 set and a code in [3:1] that no hit word carries.

.. list-table::
   :header-rows: 1

   * - Word
     - [31:4]
     - [3:0]
   * - header
     - event ID [31:16], bunch ID [15:4]
     - 4'b1001
   * - trailer
     - stamp [31:20], error bits [19:15], hit word count [14:4]
     - 4'b1011

The stamp is the accept's 12-bit coarse stamp: a hit whose strobe was sampled at the clk_core edge that coincides with the capturing clk_bx edge has the same coarse leading time as the stamp. The hit word count is the number of hit words in the frame.

.. list-table::
   :header-rows: 1

   * - Error bit
     - Set when
   * - 15
     - the event was ended in at least one L1 bank at the age limit, so hits may be missing
   * - 16
     - a hit was dropped at a full L1 bank since the previous trailer
   * - 17
     - an edge was dropped at a full edge FIFO since the previous trailer
   * - 18
     - an accept was dropped at the full trigger FIFO since the previous trailer
   * - 19
     - the packer dropped a frame while a derandomizer reset held it, since the previous trailer (frames already in the derandomizer are lost without setting it)

Window
------

The window of an accept with stamp S is the coarse interval [S - OFFSET, S - OFFSET + WIDTH] modulo 4,096, both ends included, with OFFSET and WIDTH from the WINDOW register in force when the accept reaches clk_core. A hit belongs to the frame when the coarse part of its leading time lies in the window. Every accept gets every hit of its window, whatever its overlap with other windows.

An accept's frame misses hits, and carries error bit 15, when an L1 bank has not finished its search 768 clk_core cycles after the stamp. This happens only when the readout is stalled or far slower than the offered hits.

Hit rate of a bank
------------------

The hits of one group go to one L1 bank of 512 words, which the searches and the retirement of old hits share one word per cycle. A bank keeps every hit while its hit rate r (hits per clk_core cycle), the accept interval A (clk_core cycles) and the window stay inside this envelope, with D = 96 and RETIRE_MARGIN = 4:

.. list-table::
   :header-rows: 1

   * - Bound
     - Condition
   * - search time
     - T = max(r(WIDTH + D + 2) + 1, WIDTH + 2D + 2 - OFFSET)
   * - read port
     - rA + T <= A
   * - depth
     - r(OFFSET + 2 RETIRE_MARGIN + T) + 1 <= 512

The specification derives these under l1_buffer and gives worked figures. With the reset window (OFFSET 300, WIDTH 60) and an accept every 100 clk_bx cycles, a bank keeps up to 0.65 hits per cycle. No search is sustained at one hit per cycle.

Above the envelope the searches fall behind the accepts and the bank fills. A hit that reaches a full bank is dropped at its write, and no hit already held is lost. HITS_DROPPED counts every dropped hit, and error bit 16 is set in the first trailer written after the drop. The frames whose windows held a dropped hit lack it and are otherwise complete, and their trailers carry bit 16 only if a later drop preceded them. Drops go on until the rate or the accepts fall back inside the envelope. A bank that falls further behind also reaches the age limit (error bit 15 and EVENTS_TIMED_OUT) and, with eight accepts waiting, the trigger FIFO (error bit 18 and ACCEPTS_DROPPED). Which comes first depends on the window. At half a hit per cycle with OFFSET 900, WIDTH 40 and an accept every 46 clk_bx cycles, the bank fills first, and hits are dropped with nothing else counted.

Triggerless mode
----------------

With CONTROL.TRIGGERLESS set, trg_l1a is ignored and the core makes one accept at every clk_core edge whose coarse count is a multiple of 256, with stamp S equal to that count and window [S - 256, S - 1] (an offset of 256 and a width of 255, whatever WINDOW holds). The windows tile time, so every hit appears in exactly one frame. Its bunch ID is the bunch counter after the last clk_bx edge at or before that edge, as for a captured accept. Event IDs count these accepts as they count level-1 accepts.

Trigger inputs
--------------

Each clk_bx edge samples trg_l1a, trg_bcr and trg_ecr. The bunch counter counts clk_bx edges modulo 4,096; an edge that samples trg_bcr high sets it to 0. rst_core_n clears it, and it first counts at the third clk_bx edge after rst_core_n rises. The bunch ID of an accept is the bunch counter after the capturing edge, so an accept sampled together with trg_bcr has bunch ID 0.

The event counter counts accepts. An edge that samples trg_ecr high sets it to 0 before an accept at the same edge is counted, so that accept has event ID 0 and the next has 1. An accept that finds the trigger FIFO full (eight accepts whose trailers are not yet written, the one being framed included) is dropped, is counted in ACCEPTS_DROPPED, sets error bit 18 in the next trailer and still advances the event counter. An accept is taken at most once per clk_bx cycle.

Trigger latency
---------------

An accept whose window holds the oldest word of an L1 bank, arriving with the derandomizer empty and the packer idle, has its first matched word written into the derandomizer at most 10 clk_core edges after the clk_bx edge that captures it.

Readout
-------

Each 32-bit word is sent as two halves, bits [31:16] first. A half is transferred at a clk_ro edge at which ro_valid and ro_ready are both high. Once ro_valid is high, it and ro_data stay unchanged until the transfer. The first half after rst_ro_n is the upper half of a header. After rst_core_n alone, the readout first finishes the word at its output (see Resets), and the next half is the upper half of a header. With ro_ready held high and words waiting, one half is sent at every clk_ro edge (40.08 M words/s).

A word written into an empty derandomizer at clk_core edge W, with the readout idle, appears with ro_valid at the fourth or fifth clk_ro edge after W (the fifth when a synchronizer stage misses the write). The readout latency of any word is therefore more than three clk_ro periods (37.4 ns), which is the figure that the latency measurement subtracts.

APB registers
-------------

apb_pready rises at the third pclk edge after presetn rises, so an access phase that ends at that edge gets one wait state, and every later access phase has none. Bits [1:0] of apb_paddr are ignored. An access to an unmapped address, or a write to a read-only register, completes with apb_pslverr high, returns zero and changes nothing. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5154_4443
     - identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x0
     - [0] TRIGGERLESS
   * - 0x008
     - WINDOW
     - RW
     - 0x003C_012C
     - [9:0] OFFSET (coarse cycles), [23:16] WIDTH (coarse cycles)
   * - 0x00C
     - CHANNEL_MASK
     - RW
     - 0xFFFF_FFFF
     - [c] channel c enabled
   * - 0x010
     - ACCEPTS
     - RO
     - 0
     - [15:0] accepts taken into the trigger FIFO, triggerless ones included
   * - 0x014
     - ACCEPTS_DROPPED
     - RO
     - 0
     - [15:0] accepts dropped at the full trigger FIFO
   * - 0x018
     - EDGES_LOST
     - RO
     - 0
     - [15:0] edges dropped at full edge FIFOs
   * - 0x01C
     - HITS_DROPPED
     - RO
     - 0
     - [15:0] hits dropped at full L1 banks
   * - 0x020
     - EVENTS_TIMED_OUT
     - RO
     - 0
     - [15:0] events ended at the age limit in at least one bank
   * - 0x024
     - FRAMES_DROPPED
     - RO
     - 0
     - [15:0] frames that the packer dropped while a derandomizer reset held it (frames already in the derandomizer are lost without being counted)

The counters saturate at 0xFFFF and are cleared only by rst_core_n. They are copied to the pclk side continuously, so a read returns a value at most 1.6 us old.

The configuration registers (CONTROL, WINDOW, CHANNEL_MASK) are copied to clk_core continuously and all together. A write takes effect in clk_core within 1.6 us after its access phase. After rst_core_n ends, clk_core works with the reset values until the first copy arrives, within 1.6 us. After presetn alone, clk_core keeps the old values until the next copy, which carries the reset values.

Resets
------

Every reset is asserted asynchronously and released in each clock domain by a two-stage synchronizer. Logic leaves reset at the second rising edge of its clock after the reset input rises, and an input is first taken at the third. A reset must stay asserted for at least 250 ns with every clock running, which covers three cycles of every clock that it clears and the derandomizer handshake below. The clocks must run during reset because the derandomizer pointers are cleared only by that handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Seen at the ports
   * - rst_core_n
     - coarse counters, edge FIFOs, pairing, L1 banks, matchers, trigger FIFO, bunch and event counters, packer, counters, the clk_core copy of the configuration, and through the derandomizer reset every word not yet sent
     - hit strobes and trigger inputs are ignored; the readout finishes the word at its output whenever ro_ready allows, also after the derandomizer reset has ended, and the next half is the upper half of a header
   * - rst_ro_n
     - readout, and through the derandomizer reset every word not yet sent
     - ro_valid is low; the frame that the packer is writing, and any that it starts before the derandomizer reset ends, are dropped and counted in FRAMES_DROPPED
   * - presetn
     - CONTROL, WINDOW and CHANNEL_MASK, which return to their reset values. The counters are not cleared
     - apb_pready is low; clk_core takes the reset values with the next copy

rst_core_n and rst_ro_n may be released and asserted in any order and at any distance from each other, as long as each lasts 250 ns. When one is asserted within a few nanoseconds of the other's release, the ports show the same as if the two resets had overlapped.

The derandomizer reset starts within three cycles of each clock after either rst_core_n or rst_ro_n is asserted. Each side first stops (the packer sees the ring full and the readout sees it empty), then clears its pointer once it sees that the other side has stopped, so that no pointer changes while the other side reads it. It ends once both resets have ended. A frame cut by it is lost whole from the point of view of the receiver: the receiver discards a header that is not followed by a trailer before the next header.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - hit at a full L1 bank
     - the hit is dropped and counted, and every word already in the bank is kept
   * - L1 write and matcher read on one address
     - never in one cycle: the matcher reads only words whose write finished in an earlier cycle
   * - derandomizer write and read on one address
     - never in one cycle: the readout reads only words that the synchronized write pointer shows
   * - leading and trailing strobe of one channel at one edge
     - ordered by fine codes, as under Hit bus
   * - two or more records for one pairing unit in one cycle
     - the unit takes one record that closes a hit and one leading-only record from another channel, chosen round-robin; the rest wait in their edge FIFOs. Only the order of words in the bank depends on it
   * - configuration write during traffic
     - the new values reach clk_core together; an accept uses the window in force when it reaches clk_core. Words are retired against the window start of the oldest waiting accept, or against the offset in force when none waits, so an offset raised while hits are flowing can leave the next accepts without hits older than the previous offset
   * - presetn or rst_core_n during a copy of the configuration or the counters
     - the receiving clock holds only complete copies: the last one taken before the reset, the reset values as in the Resets table, or one taken after the release. A reset never makes a copy
   * - trg_bcr or trg_ecr during an event
     - the event keeps the IDs of its accept; the reset acts on later accepts, and on one at the same edge as stated under Trigger inputs
   * - accept while the trigger FIFO is full
     - dropped, counted, flagged in the next trailer; the event counter still advances
   * - accept or strobe during rst_core_n
     - ignored
   * - each reset alone
     - as in the Resets table; the other domains keep running
