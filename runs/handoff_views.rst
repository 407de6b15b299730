Hand-off views from the final database
======================================

The hand-off views were written by ``make handoff`` from the baseline build of commit 6588184 (its 9_final.odb, 9_final.spef and 9_final.gds, copied into a scratch build folder), then read back and compared by ``make handoff-check`` and ``make handoff-check-faults``. The rules are in flow/handoff.mk. With two sessions at a time and four threads each, views and checks took 13 minutes from an empty folder.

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
     - a copy of the finishing stage's 9_final.gds, the layout that sign-off checks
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
     - the finishing stage's extraction scaled by 1.12, 1.0 and 0.88
   * - SDC
     - quagga_tdc_MODE_CORNER.sdc
     - the committed constraints read on the final database and written out with every budget as a number
   * - pin order
     - pin_order.txt
     - each signal pin with its edge, layer and position from the database
   * - skew schedule
     - skew_schedule.txt
     - each scheduled pin with its planned and routed arrival and offset at slow and fast, and the path from the specification's schedule table

No sign-off run had been made on this database, so the SPEF files are the nominal extraction scaled as sign-off scales it, which the routed-design repair already showed to give sign-off's slack. Where build/signoff/quagga_tdc/parasitics holds files newer than the final database, the rule copies those instead.

The abstract has 511 signal pins on Metal2, obstructions on Metal1 to TopMetal1, and 33 VDD and 33 VSS pins that are exactly the TopMetal1 straps of the database, so the supply pins needed no patch. The TopMetal1 obstruction is cut back around the straps, so that the chip grid's vias onto them meet no obstruction.

The committed constraints count each port budget from a register's clock pin (``-reference_pin``), found by the sign-off helper when they are read. The hand-off SDC counts it from the clock port instead, with that register's late arrival added to each maximum input delay and its early arrival to each minimum, and the arrivals taken from output delays the same way. The figures hold at one corner, hence one SDC per mode and corner. For example, at slow the hit bus reads ``set_input_delay 5.7433 -clock [get_clocks {clk_core}] -add_delay -max`` for a budget of 3.3 ns. The 1,014 budgets of func mode refer to four reference registers.

The shift mode has models of its own. Its scan, hit and output arcs equal the func model's within 0.2 ps, because the scan flops' check arcs do not depend on scan_en. With scan_mode high, however, the resets bypass their synchronizers, and the setup arcs at rst_core_n, rst_ro_n and presetn move by up to 5 ns at slow.

Read-back
---------

Each view was read once in a fresh session. All 13 sessions passed.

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

Model against flat timing
-------------------------

Each port of the hit, readout, trigger and APB interfaces was given a delay of 0 from the edge of its clock port, with no uncertainty and the SDC's drivers, loads and derates, both in the flat netlist with its SPEF and in the top with the func model. Setup and hold are then the values the chip must meet at the block's pins, and clock to output the arrival at the pin. The table gives the worst figure of each group and the largest departure of any port in it, in ns. No port departs by more than 5 ps at any corner (2,904 port checks).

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

The comparison was seen to fail on a bad input. ``make handoff-check-faults`` applies tests/cases/handoff_setup_arc.sed to a copy of the slow func model, which moves the rising setup arc of trg_l1a to 1.0 ns, and the comparison then fails on exactly that port:

::

   departure: slow trg_l1a setup: model 0.991 ns, flat -0.645 ns, departs by +1.635 ns
   HANDOFF COMPARISON FAILED: 1 of 968 port checks depart by more than 50 ps or lack a side

Skew schedule
-------------

The routed arrivals are measured with the hand-off SPEF at each corner, so they differ slightly from those of ``make measure``, which reads the nominal extraction. Of the 351 scheduled pins, 347 lie outside their 150 ps tolerance, as the pending list already states: the SRAM clock pins are 0.96 to 1.52 ns early at slow against a plan of 0.95, and the 339 matcher registers 0.32 to 0.55 ns late against 0. Only the two derandomizer B_CLK pins and two L1 B_CLK pins meet it.

Not checked
-----------

- The GDS was copied, not read back. It is the finishing stage's stream of this database, and sign-off's drc and lvs on it were not run in this record.
- The SPEF files are scaled from the nominal extraction, since no sign-off run preceded. Sign-off's own files were not compared with them.
- The abstract was read and its pins and obstructions checked, but it was not placed or routed against in a chip floorplan.
- The shift models were read back, but their port timing was not compared with flat timing, and the comparison leaves out the scan and reset ports in func too.
- Each model has one clock to output table for the earliest and the latest path of a port. That served here because every compared output is driven from a single register, and a port with paths of different length would need early and late libraries.
- The netlist with supplies was linked and counted, not compared with the layout by LVS.
