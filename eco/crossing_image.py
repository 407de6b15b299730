import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                    "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"), sram]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.instance_property_name = "name"

view = lay.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)  # noqa: F821 (given by -rd)
layout = view.cellview(0).layout()
top = layout.top_cell()

# delay cells and the registers that they feed
# the cells named in the ECO's listing are marked in red, their registers in blue; fill is left out, as in the
# full picture
cells = {}
registers = {}
with open(listing) as stream:  # noqa: F821 (given by -rd)
    for line in stream:
        pin, cell, master = line.split()
        cells[cell] = True
        registers[pin.rsplit("/", 1)[0]] = True
boxes = {"cells": [], "registers": []}
for instance in list(top.each_inst()):
    name = instance.property("name")
    if instance.cell.name.startswith("sg13g2_fill_"):
        instance.delete()
    elif name in cells:
        boxes["cells"].append(instance.dbbox())
    elif name is not None and name.replace("\\", "") in registers:
        boxes["registers"].append(instance.dbbox())

# cell outlines alone, since the routing hides the rows at this scale
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source.startswith("OUTLINE")
    view.set_layer_properties(layers, properties)
    layers.next()
markers = []
for kind, color in (("cells", 0xff0000), ("registers", 0x0000ff)):
    for box in boxes[kind]:
        marker = lay.Marker(view)
        marker.set(box)
        marker.color = color
        marker.line_width = 3
        marker.dither_pattern = 1
        markers.append(marker)

# close view around every marked cell
region = db.DBox()
for kind in boxes:
    for box in boxes[kind]:
        region += box
margin = float(margin_um)  # noqa: F821 (given by -rd)
view.zoom_box(region.enlarged(margin, margin))
view.save_image(png_file, int(width), int(height))  # noqa: F821 (given by -rd)
print("%d delay cells and %d registers marked in %s" % (len(boxes["cells"]), len(boxes["registers"]), region))
