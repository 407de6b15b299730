import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"
top_name = "quagga_tdc"

# layout from the final DEF
# the LEF files are named with full paths, because paths in the kit's technology file count from the DEF's folder
# and a DEF streamed from elsewhere would lose its vias with only a warning
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "lef", sram_master + ".lef"),
]
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (given by -rd)
top = layout.cell(top_name)

# cell layouts
# the abstracts that the DEF brought are emptied and filled from the cells' own GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
layout.read(os.path.join(sram, "gds", sram_master + ".gds"))

# pins on the drawing datatype
# the kit's decks read metal on datatype 0 only, so any pin shape that the map put on datatype 2 alone is copied
copied = 0
for layer in (8, 10, 30, 50, 67, 126):
    pin = layout.find_layer(layer, 2)
    if pin is None:
        continue
    drawing = layout.layer(layer, 0)
    missing = pya.Region(top.shapes(pin)) - pya.Region(top.shapes(drawing))
    top.shapes(drawing).insert(missing)
    copied += missing.count()
print(f"copied {copied} pin shapes to the drawing datatype")

# final layout
# only the top cell and what it instantiates are kept; a cell left empty is an error, apart from the SRAM's
# placeholder cells, which have no layout in the kit either
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not placeholders.match(cell.name)]
for name in empty:
    print(f"error: cell {name} has no layout")
if empty:
    sys.exit(1)
final.write(gds_file)  # noqa: F821 (given by -rd)
print(f"wrote {gds_file}")  # noqa: F821
