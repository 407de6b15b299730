Release 1.0 build and sign-off
==============================

The release build was made from a clean clone of 0f6a7a5 with an empty build folder, which ``make signoff`` took through every stage to the final database on eight threads. Its sign-off step was stopped after nine minutes, before the command had written anything that later steps read, because the pending list still held the rows of b18747b and the command did not yet record its figures. Those two changes (4711476, with the signoff target's ``--record`` from 34ee79c) touch no stage input, so ``make signoff`` on 4711476 in the same folder rebuilt nothing and ran the sign-off command, the project's checks and the hand-off. The clock trunk of this build has the default rule (runs/routed_repairs.rst).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, scan, placement
     - 3 min
     - 37,919 cells synthesized, the placement of the earlier runs
   * - clock tree
     - 15 min
     - 6 clock nets split to 8 loads; setup +0.153 ns at placement estimates; 432 hold buffers
   * - global route
     - 3 min
     - no overflow; setup -0.003 ns, hold +0.032 ns after its repair
   * - detailed route
     - 28 min
     - 0 violations; 1 antenna violation after three rounds
   * - clock ECO
     - 20 min
     - one buffer out of four SRAM branches (0.033 to 0.067 ns late at slow, 0.079 to 0.091 ns at fast); no miss before it, worst 0.112 ns
   * - first repair round
     - 26 min
     - setup -1.294 ns (TNS -20.89) before and -0.436 ns (TNS -3.09) after, hold +0.045 ns; 2,956 nets rerouted
   * - second repair round
     - 13 min
     - setup -0.262 ns (TNS -0.35), hold +0.035 ns; 703 nets rerouted, 0 antenna violations
   * - finishing
     - 1 min
     - fill, final database, DEF, netlist, parasitics, GDS and picture

The timing figures of the stages are the flow's own, at slow with the nominal extraction scaled by 1.12 as sign-off scales it. The first repair round split one leaf buffer of the APB configuration clock (9 loads, one of them an antenna diode, which sign-off does not count as fanout).

Sign-off
--------

``signoff run signoff/quagga_tdc.toml --record`` took 37 minutes (drc 2,232 s of it) and ended:

::

   OPEN  electrical   9 of 19 items passed, 136 s
   OPEN  slack        38 of 39 items passed, 147 s
   OPEN  clocks       26 of 28 items passed, 326 s
   PASS  routing      6 of 6 items passed, 347 s
   PASS  lvs          10 of 10 items passed, 494 s
   PASS  ir           2 of 2 items passed, 506 s
   PASS  drc          3 of 3 items passed, 2232 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN quagga_tdc (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures against the first full pass
   :header-rows: 1

   * - Figure
     - b18747b
     - 0f6a7a5
   * - setup at slow, func (ns)
     - -0.244 (12 endpoints)
     - -0.262 (3 endpoints)
   * - hold at slow, typical, fast (ns)
     - +0.079, -0.040, -0.088
     - +0.218, +0.127, +0.035
   * - clock pins over 150 ps slew at typical
     - 1
     - 10 (worst 162.6 ps)
   * - clk_core port registers over 0.5 ns from the mean
     - 23
     - 0
   * - SRAM input pins over 0.595 ns slew at slow
     - 17 (worst 0.814 ns)
     - 19 (worst 0.948 ns)
   * - SRAM outputs over 64 fF at slow
     - 3 (worst 73.6 fF)
     - 5 (worst 112.5 fF)
   * - antenna violations
     - 1 net
     - none
   * - cell area (um2), final utilization
     - 984,974, 65.5%
     - 955,082, 64.4%
   * - power at typical, workload (mW)
     - 34.42
     - 37.95 (clock 20.78)
   * - static IR drop, VDD and VSS
     - 0.097%, 0.125%
     - 0.058%, 0.047%

The hold and clock figures gained from the clock distribution. Power rose by 3.5 mW, most of it in the clock network, whose padding buffers and split levels are new.

Project checks
--------------

The project's scripts ran on the final database (``make signoff``, then by hand where the record says so):

::

   func  slow  clk_core   8245      2.139      1.965    0.340
   func  typ   clk_core   8245      1.383      1.287    0.223
   func  fast  clk_core   8245      0.968      0.901    0.178
   func  slow  pclk        240      1.108      1.061    0.105
   CLOCK TREE CHECK PASSED
   SKEW SCHEDULE CHECK PASSED
   hold buffers 538, 8785.3 um2 of 955082.0 um2 standard-cell area: 0.92% (limit under 8.0%)
   HOLD BUFFER CHECK PASSED

The other project checks of ``make signoff``:

::

   XCHECK PASS: ro_valid, apb_pready, apb_pslverr and scan_out known in 400 samples after reset
   SCAN SHIFT PASS: 8 chains in 414.9 us of shifting
   hit input registers at most 151.3 um from their pins, 1 of 384 farther than 150 um
   keep-outs: ANTENNA_67 lies in the column gap
   keep-outs: ANTENNA_237 lies in the column gap
   FLOORPLAN CHECK FAILED: 10 misses

Seven more diodes are reported in the same words. The floorplan check fails on two points. The antenna rounds of the routed repairs placed nine diodes beside clock-lane buffers, inside the gaps, where the check allows only the lane buffers and fill. The register of hit_lead_fine[135] is 151.3 um from its pin, because global route's repair resized that fixed register (bff408d lets such a register be legalized) and legalization moved it 1.3 um past the limit. Both are listed in signoff/pending.

.. list-table:: The routed clocks against the earlier routed designs, slow corner, project scripts
   :header-rows: 1

   * - Figure
     - b18747b
     - 8b9da0f, first repair round
     - 0f6a7a5, final
   * - clk_core insertion delay (ns)
     - 2.947
     - 2.002
     - 2.139
   * - clk_core skew (ns)
     - 1.041
     - 0.424
     - 0.340
   * - scheduled pins outside 150 ps
     - 690
     - 30
     - 0
   * - SRAM clock pins at slow against the plan of -0.95 ns
     - -1.00 to -1.47
     - -0.81 to -0.94
     - -0.887 to -1.011
   * - SRAM clock pins at fast against the plan of -0.50 ns
     - -0.44 to -0.81
     - -0.35 to -0.44
     - -0.413 to -0.460
   * - hold buffers, share of standard-cell area
     - 4.95%
     -
     - 0.92%

The clk_ro SRAM pins are -0.952 and -0.972 ns at slow and -0.419 and -0.429 ns at fast. The read-data and pointer registers of the matchers lie within -0.049 to +0.121 ns of their plan of 0 at slow and -0.030 to +0.051 ns at fast.

Hand-off
--------

``make handoff`` wrote every view from the final database, with the SPEF views copied from this sign-off run's parasitics, and ``make handoff-check`` read each back in a fresh session (about 25 minutes together):

::

   HANDOFF GDS CHECK PASSED: quagga_tdc, die extent, 6 routing layers
   func  slow   trigger   setup                    3    -0.971    -0.967             +0.004  trg_bcr
   HANDOFF COMPARISON PASSED: 3000 port checks within 50 ps at func_slow, func_typ, func_fast, shift_slow, shift_typ, shift_fast

The largest departure of a Liberty model from flat timing is 4 ps (trg_bcr setup at slow). ``make signoff`` exited with status 2, from the floorplan check alone.

Open
----

Three sign-off checks and the floorplan check stay open, each on the pending list with its figure:

- slack: setup -0.262 ns at slow on 3 endpoints, from the read-data registers of group 0's matcher into time_passed and the FIFO gate enables. Hold is met at every corner (+0.035 ns).
- clocks: 10 clock pins at up to 162.6 ps of slew at typical, against 150 ps, on leaf nets of the packer that the repair rounds rerouted.
- electrical: 19 SRAM input pins over their 0.595 ns slew limit at slow (worst A_DIN[19] of bank 0, 0.948 ns) and 5 SRAM outputs over 64 fF (worst B_DOUT[27] of bank 2, 112.5 fF).

The read-data path and the SRAM pin nets share one cause, found on the routed database of bff408d: the placer put the read-data registers of the lower banks (data_word of group 2 at y = 482 um) and some of the write-stage drivers south of the lower macro row or in the next column, while the macro's pins face the channel at y = 718 um. Their nets run around the macro, and the repair's buffers on them were rerouted longer than their estimates. A placement region for each group's matcher and write stage in its channel is the fix that follows from it; it changes the placement and was not run in this session.

Not run or not checked
----------------------

- The stricter antenna deck of the kit's rules was not run on the final GDS.
- runs/handoff_views.rst describes the hand-off checks in detail on the database of 6588184; for the release build only the summary below was read.
