# Layout picture of a placed level, from its DEF
import glob
import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
]
lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef")))
if "block_lef" in globals():
    lefs.append(block_lef)

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_obstructions = True
options.lefdef_config.produce_blockages = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

layout = pya.Layout()
layout.read(globals()["def"], options)

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("grid-visible", "false")

# Signal and cell layers only, so the grid and the rails don't hide the cells
for layer in view.each_layer():
    if any(key in layer.source for key in ("VIA", "Via", "TopMetal", "Metal1")):
        layer.visible = False
view.save_image(png, 1600, 1300)
