Faults of release 1.3
=====================

Five faults of release 1.3 were mended in a7c1ab4, the code of release 1.4: three in the RTL, one in the constraints and one in the clock measurements. Each RTL fault has a test or check that failed on release 1.3's file and passes on the mended one. The layout built from a7c1ab4 is recorded in the run record of release 1.4.

Aged accept and a lowered offset
--------------------------------

While the accept at the front of a matcher's queue was aged, the matcher retired against coarse + 1 - EVENT_AGE_LIMIT - OFFSET, with the OFFSET in force at that moment (SLICE_CYCLES in triggerless mode) and not the one that the aged accept was stamped with. A later accept waiting behind it with a larger offset then lost the words before its window start. In the filed case WINDOW was OFFSET 638 and WIDTH 105, presetn brought OFFSET back to 300, accept A (stamp 3224, window start 2586) aged while its search waited for room, and the reference passed 2646, the window start of accept B, 60 cycles behind it. B's frame came out with a header, no hit word and the trailer 0xcd40000b, whose bits [19:15] were all zero. A WINDOW write that lowers OFFSET and a switch between the modes do the same.

The aged reference is now the accept's own start + age - EVENT_AGE_LIMIT, which the matcher forms as coarse + current_start - age_base. In the cycle that loads an accept that is already aged, the reference keeps its value, so that the queue's start and age base stay out of the sum. A variant that took them through the queue mux was 0.9 ns longer into ``reference`` in a standalone timing trial of the matcher and was dropped. The reference model's retirement_reference and the specification's matcher passage give the same rule.

The model check aged_accept_offset and a new phase of the review_cases run show the fault. In that phase WINDOW is OFFSET 500 and WIDTH 60, the readout is stalled until the last frame ahead reaches the age limit, an accept is captured 150 clk_bx cycles later, and OFFSET is then written down to 20. The run requires every hit of that accept's window, a frame ahead of it at the age limit, and no bit 15 on the accept itself.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3 file
     - a7c1ab4
   * - ``python3 model/test_model.py``
     - FAIL aged_accept_offset: offset 300: hit 430 retired at cycle 1768 while B needs it
     - 9 of 9 checks passed
   * - review_cases run (``RUNS=review_cases scripts/assertion_checks.sh``, matcher.sv replaced)
     - BENCH FAIL 258663.415 ns: frame of event 231 (accept at edge 27498, window edges 26998 to 27058): hit 0x34a2d1b4 (channel 6, leading edge 26998, closed at 27005) is missing
     - pass: 1 frame at the age limit, the queued accept got 33 hit words and was received 30.8 us after its capture

The run covers the lowered offset only. The presetn and mode-switch cases rest on the model check and on the rule itself, which no longer reads the OFFSET in force. The review_cases run now ends at 262 us of its 300 us limit (209 us before).

Counters after presetn
----------------------

The pclk copy of the counters was cleared by presetn and filled again only by the next status copy, so a read soon after presetn alone returned 0. The copy now has no asynchronous reset. It follows rst_core_n through u_apb.u_core_running, a two-stage synchronizer into pclk with no reset of its own, and is cleared synchronously while that shows rst_core_n low. The reset_core_apb run takes 41 accepts, holds presetn low for 270 ns and reads ACCEPTS six times back to back from the first access after the release.

Release 1.3's apb_regs.sv gave ``BENCH FAIL 136395.396 ns: ACCEPTS in read 1 after presetn reads 0, expected 41`` (the first read alone fails, since the testbench leaves an idle cycle between transfers). a7c1ab4 passes.

A reset at a copy edge
----------------------

Both APB copies used a two-phase request toggle that the sender's reset cleared together with the bank or counters that feed the word. A reset that found the request at 1 was therefore a new request, and a reset within the aperture of the edge that took the word could leave that word with some old and some reset bits, which the receiver then loaded. A simulation with zero delays does not show it. Both handshakes are now four-phase: the sender takes its word through a clock gate enabled by a register, sets a taken flag that its reset clears, and raises the request one cycle later only if the flag is still set. A reset only lowers a request, and a falling request loads nothing. The copies take longer (a WINDOW write reaches clk_core within 0.65 us, a counter read is at most 0.75 us old, both within the interface's 1.6 us), and rst_core_n now needs 200 ns of its 250 ns minimum (specification, apb_regs and Resets).

``make copy-check`` (scripts/copy_check.sh, Icarus, apb_regs alone) stands in for a test. It asserts presetn or rst_core_n at 36 offsets from -0.40 to +0.45 ns of a capture or request edge. Wherever config_send or status_send samples in that window it forces a mixed word into the register, and where a request rose and the reset cut it, it forces the receiver's first stage high. It then requires that the receiving side holds only the last word taken outside a reset, the reset values or a word written outside any reset.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - release 1.3's apb_regs.sv
     - COPY CHECK FAIL: clk_core holds the mixed word 0x47d28afafbabe as its configuration (programmed 0x4ff2a0f0f1234, reset 0x12c3cffffffff), 18.23 ns after presetn fell -0.40 ns from a capture edge; 714 samples wrong, in 23 of 36 resets, the status side too
   * - a7c1ab4
     - COPY CHECK PASS: 36 resets within 0.50 ns of a copy edge, 20 mixed words and 8 cut requests injected, none reached the other clock
   * - a7c1ab4 with the request raised at the edge that takes the word (tests/cases/copy_request_at_capture.sed, ``make copy-check-faults``)
     - COPY CHECK FAIL: clk_core holds the mixed word ... presetn fell +0.05 ns from a capture edge

The check is a zero-delay model with an assumed aperture of 0.5 ns, not a timing proof. The new synchronizer made sign-off's crossing check report ``unlisted ... u_reset_core.second_stage (clk_core) to u_apb.u_core_running.first_stage (pclk)`` until it got its own [[crossing]] entry, after which it gave ``PASS crossings 16 of 16`` on a synthesized netlist.

Crossing exceptions by clock pair
---------------------------------

constraints/func.sdc and constraints/shift.sdc applied set_max_delay and set_false_path -hold from clock to clock, so a new path between clk_core and clk_ro, or between pclk and clk_core, would have passed as a bounded path with no hold check. The exceptions now end only at the synchronizer first stages of the specification's table and at the registers that load the two qualified words, from u_apb.config_send and u_apb.status_send. The constraint fault case (``make check-constraint-faults``) plants six paths by moving a register's data pin, in all four directions and from two wrong sources into the qualified words' registers, and requires each to have a setup and a hold check of its own. On release 1.3's constraints it gave ``FAULT MISSED: ... has no setup check of its own``. On a7c1ab4 it reports, for example::

    timed crossing clk_core to pclk from u_apb.accepts_core[0]* to u_apb.accepts[0]*: setup slack -2.138 ns, hold slack 0.184 ns
    timed crossing clk_ro to clk_core from u_readout.second_half* to u_apb.accepts_core[0]*: setup slack -0.957 ns, hold slack 0.185 ns
    timed crossing clk_core to clk_ro from u_derandomizer.write_gray[0]* to u_readout.second_half*: setup slack 3.019 ns, hold slack 0.207 ns

The last line shows that a path between clk_core and clk_ro can pass, because the timer finds their edges about 4.15 ns apart. The exception count in sign-off's figures rose from 23 to 31.

Clock figures at the sign-off corners
-------------------------------------

scripts/measure_setup.tcl read one SPEF at every corner, ``make measure`` read the finishing stage's nominal extraction, and the clock ECO trimmed the SRAM branches against the same reading, while sign-off reads the slow corner at 1.12 times the nominal capacitance and the fast corner at 0.88 times. ``make measure`` now reads sign-off's extraction of each corner of the configuration that it measures, and runs after that sign-off run, and it fails on a missing or older file. The clock ECO judges the scheduled pins on copies of the routed extraction scaled 1.12 and 0.88, and it can now also move an SRAM pin that arrives more than 150 ps early later, by giving its branch buffers smaller sizes from the pin back while the slew at their loads stays within 0.18 ns at slow.

On release 1.3's routed database (its 8_route.odb, rebuilt from ee8c1db; the clock ECO made no edit there), func mode at slow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal read
     - Scaled as sign-off (1.12)
   * - clk_core insertion, skew
     - 2.115, 0.433 ns
     - 2.171, 0.430 ns
   * - clk_bx insertion, skew
     - 1.934, 0.004 ns
     - 1.945, 0.005 ns
   * - clk_ro insertion, skew
     - 1.439, 0.072 ns
     - 1.465, 0.079 ns
   * - pclk insertion, skew
     - 1.168, 0.080 ns
     - 1.206, 0.087 ns
   * - SRAM clock pins from the clock mean
     - -1.092 to -0.919 ns
     - -1.122 to -0.929 ns
   * - u_derandomizer.u_sram0.u_macro/A_CLK against -0.95 ns
     - 142 ps early
     - 172 ps early, a miss of the 150 ps tolerance

The new clock ECO on a copy of that database gave one buffer of that branch the size sg13g2_buf_2, and after routing again (no DRC or antenna violation) the pin read -1.080 ns on the scaled extraction, 130 ps from its plan, with every clock and schedule figure passing in both modes. Release 1.3's final database was not measured on sign-off's extraction, since its build ran no sign-off.
