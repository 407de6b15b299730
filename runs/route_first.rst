First routed pass and first whole sign-off run
==============================================

The stages from the clock tree to the routed database ran on commit 7818852 with six threads: clock trees 25 minutes, global route with repair 5 minutes, detailed route with two antenna rounds 35 minutes. A whole ``signoff run`` then read the routed database with fill added and no timing repair after routing, streamed to GDS by the finishing stage's own script. Its configuration differed from the committed one only in the [files] paths, which pointed at that copy.

Global route reported no overflow on any layer:

::

   Total          1694486        440058           25.97%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4182091 um

and estimated clk_core at -0.076 ns setup and -0.021 ns hold after its repair. The detailed router ended with no violations (3,218,217 um of signal wire, 348,685 vias), and check_antennas with none after two repair rounds.

The sign-off run passed every layout and function check: placement, macros, grid, routing, antenna, DRC (0 violations, 34 minutes), LVS, static IR drop (0.13% on VSS and 0.10% on VDD from the 495 feed points), power (34.16 mW at typical on the workload run, 17.03 mW of it in the clock network), gate simulation on the final netlist, equivalence, RTL match, structure, crossings, constraints and exceptions. It failed on timing, clocks and electrical limits:

::

   fail setup/func/slow_1p08V_125C: -2.2012 ns, u_packer.read_pointer[0]$_DFFE_PN0P_/Q to u_derandomizer.u_sram1.u_macro/A_DIN[9]; 222 of 17700 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.1461 ns, u_trigger.bunch[1]$_DFF_PN0_/Q to u_trigger.acc_bunch[1]$_DFFE_PN0P_/D; 890 of 17519 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.24291 ns, u_reset_core.second_stage$_DFF_PN0_/Q to gen_group[1].u_matcher.gen_fifo[1].entry_word[26]$_DFF_PN0_/RESET_B
   fail slew/func/slow_1p08V_125C: 41 pins over; worst _38833_/B1 3.239 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst gen_group[2].u_l1_bank.u_sram.u_macro/B_DOUT[27] 83.04 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 9 pins over; worst clkbuf_4_13_0_clk_core_regs/X 17 (at most 8)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.68537 ns (at most 0.5), u_apb.accepts_core[11]$_DFF_PN0_/CLK at 2.982, mean 2.297

Diagnosis
---------

The estimate at global route and the extraction disagree by 2.1 ns on the worst path, and not because the wire grew: the detailed router laid 3.22 m against 4.18 m estimated, and the extraction averages 0.167 fF/um, the estimate's own figure. The difference lies in a few long nets. The worst paths carry nets of 0.17 to 0.27 pF behind single-strength gates (an o21ai_1 into 0.170 pF gives a 2.5 ns slew and 2.3 ns of delay). Liberty allows slews up to 2.5 ns at slow, so neither repair before routing buffered them, and sign-off reads the slow corner at 1.12 times the nominal capacitance, which the estimate leaves out.

The fanout misses of the clock buffers come from the clock-tree stage's own step that hangs late matcher leaves one level higher: each lifted leaf adds a load to its grandparent buffer, and nine buffers ended with 9 to 17 loads against Liberty's limit of 8. The port-register skew miss lies behind the same buffers.

Fix
---

A repair stage on the routed database (flow/eco.tcl, commits 8337ec4 to this record's) now sits between routing and finishing. It extracts the routed design in a session of its own, scales the result by 1.12 for slow and 0.88 for fast as sign-off does, gives each clock buffer over fanout 8 a twin that takes part of its loads, runs repair_design with slews held to 0.8 ns, repairs setup and hold, locks every cell that the repair left alone while the new ones are legalized, takes the wires off the nets of new and resized cells, and routes those again. Its timing before the repair equalled sign-off's (-2.201 ns), which confirms the scaled extraction.

Three attempts at the stage failed before it ran through, each for its own reason:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tool's message
     - Cause and change
   * - first
     - ``[ERROR GRT-0116] Global routing finished with congestion`` with 8,036 nets to reroute
     - legalization moved thousands of neighbours of the hold buffers. Untouched cells are now locked, and the incremental route may end congested: 2,309 nets
   * - second
     - ``[ERROR DRT-0352] Input route guides are congested`` in the antenna round after a clean detailed route
     - the incremental global route holds back less capacity now, and a failed antenna round keeps the design as routed before it
   * - third
     - 133,976 router violations in the first pass of the detailed route (3,590 off-grid on Metal1)
     - antenna diodes put in on the incremental global route, whose source was the detailed routing, moved detailed wires. The diodes now come after the detailed route
   * - fourth
     - ``[ERROR DPL-0033] detailed placement checks failed``, 92 overlaps among hit input registers
     - resized registers that the global-placement stage had fixed beside their pins could not move. Resized cells are now free to move

Two repair rounds and the whole run at b18747b
----------------------------------------------

One round of repair left the worst setup path at -2.033 ns: the nets that it rerouted, between the matchers and their SRAMs, detour around the lower macros (979 um routed for 403 um of bounding box on one of them), which its estimates did not foresee. A second round on the first round's routes sees those detours. Tried in a scratch folder, it took setup to -0.244 ns, and the flow now runs two rounds, each also at the typical corner. The whole ``signoff run --record`` on the result (build from commit b18747b) ended SIGNOFF OPEN, with every function, logic, layout and deck check passing.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - routed, no repair
     - one round (c293f29)
     - two rounds (b18747b)
   * - setup, func, slow
     - -2.201 ns, 222 endpoints
     - -2.033 ns, 70
     - -0.244 ns, 12
   * - hold, func, fast
     - -0.146 ns, 890
     - -0.157 ns, 437
     - -0.088 ns, 385
   * - hold, func, typical
     - -0.053 ns, 52
     - -0.057 ns, 157
     - -0.040 ns, 102
   * - slew misses at slow
     - 41
     - 19
     - 17
   * - capacitance misses at slow
     - 7
     - 5
     - 3
   * - fanout misses
     - 18
     - 0
     - 0
   * - antenna nets
     - 0
     - 3
     - 1
   * - DRC, LVS
     - clean
     - clean
     - clean

In shift mode setup passes at every corner, since every clock runs at 50 ns, and hold is the same as in func. Recovery and removal pass in both modes after the repair.

Remaining misses and their causes
---------------------------------

Hold at fast and typical, nearly all on hit inputs:

::

   fail hold/func/fast_1p32V_m40C: -0.087931 ns (at least 0), hit_lead_fine[130] to gen_channel[26].u_capture.lead_fine_sample[0]$_DFF_PN0_/D; 385 of 17519 endpoints miss

The port budgets count from a reference register chosen at the clock's mean arrival when the constraints are read. Sign-off reads them after its parasitics, and the repair stage read them before, so the two took different reference registers. Read the repair's way, this path has +0.23 ns of hold; read the sign-off way, -0.09 ns, the figure sign-off reports. The repair must read the parasitics before the constraints. The clock-tree and routing stages read the constraints before their estimates in the same way.

Clock tree, measured by the project's scripts on the final extraction (nominal capacitance):

::

   miss: func slow clk_core: insertion delay 2.947 ns over 2.7 ns
   miss: func slow clk_core: skew 1.041 ns over 0.6 ns
   SKEW SCHEDULE CHECK FAILED: 690 misses

At placement estimates the tree had 2.094 ns of insertion delay and 0.552 ns of skew, and every scheduled pin met its tolerance (runs/cts_schedule.rst). Routed, the mean clk_core arrival moved from 1.79 to 2.25 ns at slow, the SRAM clock pins came out 1.00 to 1.47 ns early and the matcher registers 0.29 to 0.50 ns late. The leaves between the macro columns and in the channels are reached only around or over the macros, where Metal1 to Metal4 are blocked and the clock layers leave Metal5 alone, and the tree's estimates do not see those detours. The same detours put 23 port registers more than 0.5 ns from the clk_core mean in sign-off's clocks check.

Setup at slow stays at -0.244 ns on twelve matcher paths from the read-data register to a FIFO clock-gate enable, and the slew and capacitance misses sit on SRAM pins whose nets cross a macro.

Not run: the stricter antenna deck of the closing notes on the final GDS.

Trial: the repair reading its constraints after the parasitics
---------------------------------------------------------------

The reordering was tried on the same routed database in a scratch folder, both rounds, with eight threads instead of the flow's six. Measured the way sign-off reads the design (parasitics at 1.12 and 0.88 times, then the constraints):

.. list-table::
   :header-rows: 1

   * - Figure
     - b18747b (sign-off)
     - trial
   * - setup, slow
     - -0.244 ns, 12 endpoints, TNS -1.157 ns
     - -0.51 ns, 41 endpoints, TNS -6.119 ns (worst gen_group[2].u_l1_bank.u_sram.u_macro/B_MEN)
   * - hold, typical and fast
     - -0.040 and -0.088 ns, 102 and 385 endpoints
     - met at every corner (worst +0.05 ns)
   * - hold buffers added by the first round
     - 964
     - 1,349
   * - antenna nets after the repair
     - 1
     - 2

The reordering clears every hold miss but costs setup: the 385 extra delay cells crowd the south band and the channels, and the SRAM enable and address nets of bank 2 lengthen. It is therefore not in the committed flow yet. It belongs with the channel and clock-route work above, so that both land in one run that sign-off records.

.. image:: images/final.png

The final layout of b18747b: the three macro columns with their channels, the south band of capture and pairing, and fill in green.
