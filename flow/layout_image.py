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

view = lay.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)

# fill cells
# they cover every free site after the finishing step and would hide the cells and wires under them
layout = view.cellview(0).layout()
top = layout.top_cell()
fill = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_fill_")]
for instance in fill:
    instance.delete()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
