# A planted antenna fault for the stricter antenna check: the kit's sg13g2_inv_1, read from the kit's cell GDS at
# run time, with a 20 x 20 um Metal2 plate joined to its input pin A by one Via1. The plate is 400 um2 against
# about 0.24 um2 of gate, a ratio near 1,650 where the limit is 200, and no diode shares the net.
# klayout -b -r tests/cases/antenna_strict_fault.py -rd gds=OUT.gds
import os
import pya

layout = pya.Layout()
layout.read(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
top = layout.create_cell("antenna_fault")
inverter = layout.cell("sg13g2_inv_1")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans()))
um = lambda value: int(round(value / layout.dbu))
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
# pin A's Metal1 is the box from (0.31, 1.52) to (0.625, 1.85)
top.shapes(via1).insert(pya.Box(um(0.37), um(1.59), um(0.56), um(1.78)))
top.shapes(metal2).insert(pya.Box(um(0.30), um(1.50), um(20.30), um(21.50)))
layout.write(gds)
