Hand-off views from the final database
======================================

The hand-off views were written by ``make handoff`` from the baseline build of commit 6588184 (its 9_final.odb, 9_final.def, 9_final.v and 9_final.gds, copied into a scratch build folder and held by ``make -o`` so that no layout stage ran), then read back and compared by ``make handoff-check`` and ``make handoff-check-faults``. The rules are in flow/handoff.mk. The parasitics came from sign-off's own extraction of that database, made for this record by ``signoff run signoff/quagga_tdc.toml --only parasitics --out build/signoff_probe`` and passed to make as ``SIGNOFF_PARASITICS=build/signoff_probe/parasitics``.

With two sessions at a time and two threads each, the targets took the times below, from an empty folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - sign-off's parasitics group
     - 2 min 13 s
   * - ``make handoff``
     - 11 min 53 s
   * - ``make handoff-check``
     - 5 min 17 s
   * - ``make handoff-check-faults``
     - 6 s

Views
-----

Every view is in build/quagga_tdc/handoff/. Each timing view comes from an openroad session of its own with one corner loaded.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - GDS
     - quagga_tdc.gds
     - a copy of the finishing stage's 9_final.gds with its fill cells, the stream that sign-off's drc and lvs read
   * - LEF abstract
     - quagga_tdc.lef
     - write_abstract_lef, with the supply pins checked against the database
   * - Liberty timing model
     - quagga_tdc_MODE_CORNER.lib, func and shift at slow, typ and fast
     - write_timing_model, with the corrections below
   * - netlist
     - quagga_tdc.v, and quagga_tdc_pg.v with VDD and VSS on every cell
     - write_verilog, fill cells left out
   * - SPEF
     - quagga_tdc_CORNER.spef
     - a copy of sign-off's extraction at that corner
   * - SDC
     - quagga_tdc_MODE_CORNER.sdc
     - the committed constraints read on the final database and written out with every budget as a number
   * - pin order
     - pin_order.txt
     - each signal pin with its edge, layer and position from the database
   * - skew schedule
     - skew_schedule.txt
     - each scheduled pin with its planned and routed arrival and offset at slow and fast, and the path from the specification's schedule table

In that session ``define_corners`` names the one corner, and only that corner's cell and SRAM libraries and parasitics are read. The scripts already worked this way and needed no change. The fast view therefore has fast delays. Across the load index of its table, the clock to output at ro_valid runs from 2.115 to 3.425 ns at slow, 1.333 to 2.170 ns at typical and 0.908 to 1.442 ns at fast, and every view agrees with flat timing at its own corner (below).

Sign-off extracts the parasitics afresh on every run and writes them to parasitics/ in its output folder (build/signoff/quagga_tdc/ unless told otherwise, emptied at the start of each run), one file for each kit corner: slow_1p08V_125C.spef, typ_1p20V_25C.spef and fast_1p32V_m40C.spef. The hand-off copies them under the names quagga_tdc_slow.spef, quagga_tdc_typ.spef and quagga_tdc_fast.spef. There is no fallback. The copy fails when sign-off's file is missing, and when it is older than the final database, since it then belongs to an earlier layout. ``make signoff`` runs the sign-off command first and then ``make handoff`` and ``make handoff-check``, so the copies are of the run that judged the layout.

The parasitics group passed on this database with every loaded net annotated at each corner (0 of 46,494 without parasitics). Its three files carry the same values as the finishing stage's 9_final.spef and differ only in their header, with ``*C_UNIT 1.12 PF`` at slow and ``*C_UNIT 0.88 PF`` at fast. Sign-off reports wire capacitances of 608.16, 543.00 and 477.84 pF. The views were first written from the nominal extraction scaled by 1.12 and 0.88, and every figure below is the same as it was then, to the last digit printed.

The abstract has 511 signal pins on Metal2, obstructions on Metal1 to TopMetal1, and 33 VDD and 33 VSS pins that are exactly the TopMetal1 straps of the database, so the supply pins needed no patch. The TopMetal1 obstruction is cut back around the straps, so that the chip grid's vias onto them meet no obstruction.

The committed constraints count each port budget from a register's clock pin (``-reference_pin``), found by the sign-off helper when they are read. The hand-off SDC counts it from the clock port instead, with that register's late arrival added to each maximum input delay and its early arrival to each minimum, and the arrivals taken from output delays the same way. The figures hold at one corner, hence one SDC per mode and corner. For example, at slow the hit bus reads ``set_input_delay 5.7433 -clock [get_clocks {clk_core}] -add_delay -max`` for a budget of 3.3 ns. The 1,014 budgets of func mode refer to four reference registers.

The shift mode has models of its own. Its scan, hit and output arcs equal the func model's within 0.2 ps, because the scan flops' check arcs do not depend on scan_en. With scan_mode high, however, the resets bypass their synchronizers, and the setup arcs at rst_core_n, rst_ro_n and presetn move by up to 5 ns at slow.

Read-back
---------

Each view was read once in a fresh session. All 13 openroad sessions and the stream check passed.

.. list-table::
   :header-rows: 1

   * - Session
     - Reads
     - Result
   * - netlist, each mode and corner (6)
     - quagga_tdc.v linked against the kit's cells, its SPEF, then its SDC
     - every loaded net annotated (the 1,025 unannotated drivers are clock load cells, SRAM port A outputs and the two unread address bits, all without loads); check_setup clean; the worst setup and hold slack from or to each of the 1,003 constrained ports within 0.1 ps of the committed constraints on the database
   * - model, each mode and corner (6)
     - the kit's technology LEF, quagga_tdc.lef and the model in a top that instantiates the block once, then the SDC
     - the 511 signal pins of the LEF and the Liberty agree, VDD and VSS are supply pins on TopMetal1 alone, every routing layer is obstructed, the SDC reads without a warning
   * - supplies (1)
     - quagga_tdc_pg.v linked against the LEF masters
     - 49,087 instances, no supply pin open
   * - stream (klayout, 1)
     - quagga_tdc.gds, and the die of 9_final.def
     - one top cell, quagga_tdc; its extent (0, 0) (2537.760, 1160.460) um equals the die; shapes of the top cell on every routing layer (Metal1 4,252, Metal2 259,216, Metal3 129,689, Metal4 23,037, Metal5 17,399, TopMetal1 293)

Model against flat timing
-------------------------

In func mode each port of the hit, readout, trigger and APB interfaces was given a delay of 0 from the edge of its clock port, with no uncertainty and the SDC's drivers, loads and derates, both in the flat netlist with its SPEF and in the top with the func model. In shift mode the same was done for scan_in and scan_out with the shift model. Setup and hold are then the values the chip must meet at the block's pins, and clock to output the arrival at the pin. The comparison fails when any port departs by more than 50 ps. The tables give the worst figure of each group and the largest departure of any port in it, in ns. No port departs by more than 5 ps in either mode at any corner (3,000 port checks, 2,904 of them in func).

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - slow flat
     - slow model
     - typ flat
     - typ model
     - fast flat
     - fast model
     - Largest departure
   * - hit bus setup
     - 384
     - -1.334
     - -1.334
     - -0.978
     - -0.977
     - -0.758
     - -0.758
     - +0.001
   * - hit bus hold
     - 384
     - 2.081
     - 2.081
     - 1.440
     - 1.440
     - 1.051
     - 1.051
     - -0.001
   * - ro_ready setup
     - 1
     - 2.071
     - 2.071
     - 1.177
     - 1.177
     - 0.656
     - 0.656
     - 0.000
   * - ro_ready hold
     - 1
     - 0.135
     - 0.135
     - 0.165
     - 0.164
     - 0.165
     - 0.165
     - 0.000
   * - ro_data, ro_valid clock to output, latest
     - 17
     - 3.544
     - 3.544
     - 2.171
     - 2.171
     - 1.409
     - 1.408
     - -0.001
   * - ro_data, ro_valid clock to output, earliest
     - 17
     - 2.058
     - 2.058
     - 1.300
     - 1.300
     - 0.888
     - 0.887
     - -0.001
   * - trigger setup
     - 3
     - -0.630
     - -0.630
     - -0.458
     - -0.458
     - -0.381
     - -0.381
     - +0.005
   * - trigger hold
     - 3
     - 1.352
     - 1.352
     - 0.898
     - 0.897
     - 0.664
     - 0.664
     - -0.005
   * - APB input setup
     - 45
     - 4.465
     - 4.466
     - 2.618
     - 2.619
     - 1.591
     - 1.592
     - +0.001
   * - APB input hold
     - 45
     - 0.569
     - 0.570
     - 0.374
     - 0.374
     - 0.261
     - 0.261
     - -0.001
   * - apb_prdata, apb_pready, apb_pslverr clock to output, latest
     - 34
     - 1.997
     - 1.996
     - 1.239
     - 1.238
     - 0.818
     - 0.817
     - -0.002
   * - apb_prdata, apb_pready, apb_pslverr clock to output, earliest
     - 34
     - 1.384
     - 1.383
     - 0.874
     - 0.873
     - 0.594
     - 0.594
     - -0.002

APB counts 45 inputs because apb_paddr[0] and apb_paddr[1] are read by nothing.

In shift mode every clock runs at 50 ns, and chain i runs from scan_in[i] to scan_out[i] on the clock of its flip-flops.

.. list-table::
   :header-rows: 1

   * - Group, shift
     - Ports
     - slow flat
     - slow model
     - typ flat
     - typ model
     - fast flat
     - fast model
     - Largest departure
   * - scan_in setup
     - 8
     - 1.755
     - 1.755
     - 0.930
     - 0.930
     - 0.453
     - 0.453
     - 0.000
   * - scan_in hold
     - 8
     - 1.936
     - 1.935
     - 1.386
     - 1.386
     - 1.045
     - 1.045
     - -0.001
   * - scan_out clock to output, latest
     - 8
     - 4.713
     - 4.713
     - 3.067
     - 3.066
     - 2.118
     - 2.118
     - -0.001
   * - scan_out clock to output, earliest
     - 8
     - 2.105
     - 2.105
     - 1.298
     - 1.298
     - 0.853
     - 0.852
     - -0.001

Departures and their fixes
--------------------------

The model written by write_timing_model alone departed from flat timing by up to 378 ps. Three causes were found, each measured at the slow corner.

The first is the trap the sign-off notes describe: a driving cell in the model's constraints is counted into every arc, and the chip then adds its own driver again. The latest clock to output at ro_data came out 84 ps late with sg13g2_buf_8 on clk_ro. The model's constraints now have no drivers, loads, port delays or uncertainty. Each input takes, as set_input_transition, the slew that its stated driver gives it in the flat design.

The second is that write_timing_model leaves out set_timing_derate. On the clock-tree database, a model written from constraints with and without the 5% derates came out identical, so its setup arcs missed the late data against the early clock (257 ps at apb_paddr[8]) and its hold arcs the early data against the late clock (174 ps on the hit bus). Each setup and hold arc is now measured again in the generating session, with the derates, from a zero input delay on the arc's clock, as the tool measures it. Without the derates, on the clock-tree database, the measurement gave the tool's own 1,774 values within 0.04 ps. The delay arcs are left as written, so the chip's derates apply to them as to its own cells. The chip must not derate the model's check arcs again (``set_timing_derate -cell_check 1.0`` on the instance).

The third is the clock pin's capacitance. write_timing_model gives a clock pin the whole capacitance of its net, 0.366 pF at clk_core, whose wire from the pin to the first buffers is long and resistive. Into that load sg13g2_buf_8 takes 0.211 ns, against 0.146 ns into the real net of the flat design, so the model's clk_core registers saw their clock 62 to 69 ps late at slow, and those of clk_ro 34 ps. Each clock pin now has the load into which its stated driver has its flat delay, looked up in the driver's own table: at slow 0.246 pF for clk_core, 0.078 for clk_ro, 0.059 for pclk and 0.025 for clk_bx.

.. list-table::
   :header-rows: 1

   * - Largest departure at slow, ns
     - write_timing_model, constraints with drivers
     - without drivers
     - with input slews and derated check arcs
     - with clock pin loads (delivered)
   * - hit bus setup, hold
     - -0.378, +0.048
     - -0.173, -0.174
     - -0.062, +0.069
     - +0.001, -0.001
   * - ro_ready setup, hold
     - -0.279, -0.039
     - -0.200, -0.124
     - -0.031, +0.035
     - 0.000, 0.000
   * - ro_data clock to output, latest, earliest
     - +0.084, +0.076
     - -0.026, -0.023
     - +0.034, +0.031
     - -0.001, -0.001
   * - trigger setup, hold
     - -0.140, -0.138
     - -0.129, -0.112
     - -0.003, +0.004
     - +0.005, -0.005
   * - APB setup, hold
     - -0.323, -0.047
     - -0.257, -0.107
     - -0.013, +0.014
     - +0.001, -0.001
   * - apb_prdata clock to output, latest, earliest
     - +0.051, +0.046
     - -0.038, -0.034
     - +0.013, +0.012
     - -0.002, -0.002
   * - port checks over 50 ps
     - 504 of 968
     - 854 of 968
     - 768 of 968
     - 0 of 968

write_timing_model also writes VDD and VSS as signal inputs. They are rewritten as supply pins at the corner's voltage.

Checks seen failing
-------------------

``make handoff-check-faults`` plants one fault for each kind of check in copies of the views and passed on this run, with every check failing where it must. The cases are in tests/cases/.

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Result
   * - func comparison
     - handoff_setup_arc.sed moves the rising setup arc of trg_l1a in the slow func model to 1.0 ns
     - fails on that port alone
   * - shift comparison
     - handoff_scan_arc.sed moves the rising setup arc of scan_in[6] in the slow shift model to 4.0 ns
     - fails on that port alone
   * - stream
     - handoff_gds_faults.py renames the top cell, draws a Metal2 box 10 um east of the die and deletes every Metal3 shape
     - three failures, one for each
   * - parasitics copy
     - no slow file from sign-off, and a typical file one hour older than the final database
     - both copies refused, and no hand-off SPEF written

The lines of the failing runs:

::

   departure: func slow trg_l1a setup: model 0.991 ns, flat -0.645 ns, departs by +1.635 ns
   HANDOFF COMPARISON FAILED: 1 of 968 port checks depart by more than 50 ps or lack a side

   departure: shift slow scan_in[6] setup: model 3.963 ns, flat 1.755 ns, departs by +2.207 ns
   HANDOFF COMPARISON FAILED: 1 of 32 port checks depart by more than 50 ps or lack a side

   gds fail: top cells are quagga_tdc_renamed, not quagga_tdc
   gds fail: extent (0.000 0.000) (2549.760 1160.460) differs from the die (0.000 0.000) (2537.760 1160.460)
   gds fail: no shape on Metal3 (30/0) in quagga_tdc_renamed
   HANDOFF GDS CHECK FAILED: 3 failures

   build/quagga_tdc/handoff_fault/parasitics/slow_1p08V_125C.spef: no extraction from sign-off; run the sign-off command on build/quagga_tdc/9_final.odb first
   build/quagga_tdc/handoff_fault/parasitics/typ_1p20V_25C.spef: sign-off's extraction is older than build/quagga_tdc/9_final.odb

Skew schedule
-------------

The routed arrivals are measured with the hand-off SPEF at each corner, so they differ slightly from those of ``make measure``, which reads the nominal extraction. Of the 351 scheduled pins, 347 lie outside their 150 ps tolerance, as the pending list already states: the SRAM clock pins are 0.96 to 1.52 ns early at slow against a plan of 0.95, and the 339 matcher registers 0.32 to 0.55 ns late against 0. Only the two derandomizer B_CLK pins and two L1 B_CLK pins meet it.

Not checked
-----------

- The GDS was opened and its top cell, extent and routing layers checked. Sign-off's drc and lvs were not run on it in this record.
- Sign-off ran its parasitics group alone. The rest of sign-off, and ``make signoff`` with the hand-off at its end, were not run, since that target rebuilds every stage.
- The abstract was read and its pins and obstructions checked, but it was not placed or routed against in a chip floorplan.
- The func comparison leaves out the scan and reset ports, and the shift comparison every port but scan_in and scan_out. The reset arcs, which differ most between the modes, are therefore not compared in either.
- Each model has one clock to output table for the earliest and the latest path of a port. That served here because every compared output is driven from a single register, and a port with paths of different length would need early and late libraries.
- The netlist with supplies was linked and counted, not compared with the layout by LVS.
- The fast views rest on the SRAM's -55 C Liberty, since the kit has no -40 C view of it.
