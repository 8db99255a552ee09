# Layout picture of a placed level, from its DEF: cells, macros, pads and the partition as filled boxes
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

# Macro sizes from the LEF files
sizes = {}
for path in lefs:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# Placed components and the die from the DEF
components = []
die = None
units = 1000.0
with open(globals()["def"]) as design:
    in_components = False
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            in_components = False
        elif in_components and words[0] == "-" and len(words) >= 3:
            master = words[2]
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x = float(words[index + 2]) / units
                y = float(words[index + 3]) / units
                orient = words[index + 5]
                components.append((master, x, y, orient))

# One flat layer per kind of instance
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
kinds = {
    "die": (0, "#eeeeee"),
    "cell": (1, "#3060a0"),
    "clock": (2, "#d04040"),
    "sram": (3, "#40a040"),
    "pad": (4, "#a08040"),
    "block": (5, "#c0a0e0"),
}
layers = {name: picture.layer(number, 0) for name, (number, _) in kinds.items()}

canvas.shapes(layers["die"]).insert(pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
for master, x, y, orient in components:
    if master.startswith("sg13g2_Filler") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    if master.startswith("RM_IHPSG13"):
        kind = "sram"
    elif master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner"):
        kind = "pad"
    elif master == "gbb_corr":
        kind = "block"
    elif "slgcp" in master or "clk" in master:
        kind = "clock"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for name, (number, color) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 1000)
