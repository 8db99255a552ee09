# Seal ring and density fill on a streamed GDS, run as
# klayout -n sg13g2 -zz -r flow/seal_fill.py -rd input=IN.gds -rd output=OUT.gds
#   [-rd def=final.def | -rd die=WIDTH,HEIGHT] [-rd seal=0]
import json
import os
import re
import sys
import time

import pya

start = time.time()
kit_drc = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
kit_json = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "python",
                        "sg13g2_pycell_lib", "sg13g2_tech_mod.json")


def log(message):
    print("seal_fill: %s (%.0f s)" % (message, time.time() - start), flush=True)


def fail(message):
    print("seal_fill: error: " + message, flush=True)
    sys.exit(1)


# Rule values from the kit
# The main deck reads its values from the technology JSON over the deck's
# defaults; the extra deck states its filler rules in the rule text.
rules = {}
for path in [os.path.join(kit_drc, "rule_decks", "sg13g2_tech_default.json"), kit_json]:
    if os.path.exists(path):
        for key, value in json.load(open(path))["drc_rules"].items():
            if isinstance(value, (int, float)):
                rules[key.replace("_", ".", 1)] = float(value)
extra_deck = open(os.path.join(kit_drc, "rule_decks", "sg13g2_maximal.drc")).read()
for name, value in re.findall(r'\.output\("([\w.]+)", "[^"]*= ([0-9.]+)"\)', extra_deck):
    rules[name] = float(value)


def rule(name):
    if name not in rules:
        fail("rule %s not found in the kit's decks" % name)
    return rules[name]


# Input and die
if "input" not in globals() or "output" not in globals():
    fail("give -rd input=... and -rd output=...")
layout = pya.Layout()
layout.read(input)
dbu = layout.dbu
top = layout.top_cell()
log("read %s, top %s" % (input, top.name))


def um(value):
    return int(round(value / dbu))


def on_grid(value, grid=0.005):
    return round(value / grid) * grid


if "die" in globals():
    size = [float(value) for value in re.split("[,x]", globals()["die"])]
    die = pya.Box(0, 0, um(size[0]), um(size[1]))
elif "def" in globals():
    text = open(globals()["def"]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not corners:
        fail("no rectangular DIEAREA in " + globals()["def"])
    x1, y1, x2, y2 = [um(float(value) / units) for value in corners.groups()]
    die = pya.Box(x1, y1, x2, y2)
else:
    # The stream-out maps the DEF's DIEAREA to prBoundary datatype 4
    boundary = layout.find_layer(189, 4)
    if boundary is not None and not top.shapes(boundary).is_empty():
        die = pya.Region(top.shapes(boundary)).bbox()
    else:
        die = top.bbox()
if (die & top.bbox()) != top.bbox():
    fail("layout extent %s lies outside the die %s" % (top.dbbox(), die.to_dtype(dbu)))
add_seal = str(globals().get("seal", "1")) not in ("0", "no", "false")
log("die %s, seal ring %s" % (die.to_dtype(dbu), "added" if add_seal else "not added"))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Seal ring
# We place the kit's PCell directly: its l runs along x and w along y, and
# both exclude the edge box that the ring keeps from the die edge.
if add_seal:
    kit_library = pya.Library.library_by_name("SG13_dev")
    if kit_library is None:
        fail("no SG13_dev library; run with klayout -n sg13g2 and KLAYOUT_PATH set to the kit")
    declaration = kit_library.layout().pcell_declaration("sealring")
    defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
    edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"]))
    seal_cell = layout.add_pcell_variant(kit_library, declaration.id(), {
        "l": "%gu" % (die.width() * dbu - 2 * edge_box),
        "w": "%gu" % (die.height() * dbu - 2 * edge_box)})
    top.insert(pya.CellInstArray(seal_cell, pya.Trans(die.p1)))
    seal_boundary = pya.Region(layout.cell(seal_cell).begin_shapes_rec(layer(39, 4))).bbox()
    seal_boundary.move(die.p1.x, die.p1.y)
    if seal_boundary != die:
        fail("seal ring boundary %s differs from the die %s" % (seal_boundary.to_dtype(dbu), die.to_dtype(dbu)))
    log("seal ring %s with edge box %g um" % (layout.cell(seal_cell).name, edge_box))

# Fill area
# Inside the ring every fill shape keeps the Activ to EdgeSeal space (Seal.b)
# from the ring on all layers, the same margin the kit uses on Activ.
edge_seal = pya.Region(top.begin_shapes_rec(layer(39, 0)))
if not edge_seal.is_empty():
    inside = edge_seal.holes().sized(-um(rule("Seal.b") + 0.1))
else:
    inside = pya.Region(die.enlarged(-um(1.0), -um(1.0)))

# Library cells
# I/O cells, SRAMs and bond pads keep their own layout: no fill goes inside
# the outline of their shapes on a layer. The I/O cells and pads are closed
# on every layer, so the ESD devices and the bond area stay as the library
# drew them. Standard cells close the front end only, since Metal1 fill
# between them is what holds the rows above the Metal1 minimum.
closed_cell = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")
macro_cell = re.compile(r"^RM_IHPSG13_")
standard_cell = re.compile(r"^sg13g2_")
library_cells = set()
macros = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if closed_cell.match(cell.name) or macro_cell.match(cell.name):
        library_cells.add(cell.cell_index())
        macros.add(cell.cell_index())
    elif standard_cell.match(cell.name):
        library_cells.add(cell.cell_index())

feol = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "nSD_block": (7, 21), "pSD": (14, 0),
        "TRANS": (26, 0), "SalBlock": (28, 0), "NWell": (31, 0), "nBuLay": (32, 0), "PWell_block": (46, 21),
        "Activ_nofill": (1, 23), "GatPoly_nofill": (5, 23)}
metals = [("Metal1", 8, "M1"), ("Metal2", 10, "M2"), ("Metal3", 30, "M3"), ("Metal4", 50, "M4"),
          ("Metal5", 67, "M5"), ("TopMetal1", 126, "TM1"), ("TopMetal2", 134, "TM2")]


def flat(number, datatype, opaque=library_cells):
    # Shapes outside the given cells: routing, vias, grid and the seal ring
    iterator = top.begin_shapes_rec(layer(number, datatype))
    iterator.unselect_cells(list(opaque))
    return pya.Region(iterator)


outlines = {}


def outline(cell_index, layers):
    key = (cell_index, tuple(layers))
    if key not in outlines:
        cell = layout.cell(cell_index)
        box = pya.Box()
        for index in layers:
            box += cell.bbox(index)
        outlines[key] = box
    return outlines[key]


def library_outlines(layers, margin, closed_margin=None, opaque=library_cells):
    # Outline boxes of every library cell instance that has shapes on layers
    boxes = pya.Region()
    closed_layers = [index for index in layout.layer_indexes()]

    def walk(cell, transformation):
        for instance in cell.each_inst():
            child = instance.cell
            for each in instance.cell_inst.each_cplx_trans():
                combined = transformation * each
                if child.cell_index() in opaque:
                    if closed_cell.match(child.name):
                        box = outline(child.cell_index(), closed_layers)
                        if not box.empty():
                            grow = um(closed_margin if closed_margin is not None else margin)
                            boxes.insert(box.transformed(combined).enlarged(grow, grow))
                    else:
                        box = outline(child.cell_index(), layers)
                        # An SRAM's shapes on a layer stop a few um short of
                        # its boundary; its whole outline stays closed so no
                        # tile lands in that edge strip.
                        if not box.empty() and macro_cell.match(child.name):
                            box = outline(child.cell_index(), closed_layers)
                        if not box.empty():
                            boxes.insert(box.transformed(combined).enlarged(um(margin), um(margin)))
                elif not child.is_leaf():
                    walk(child, combined)

    walk(top, pya.ICplxTrans())
    return boxes


def fill_cell(name, shapes):
    cell = layout.create_cell("%s_FILL_%s" % (top.name, name))
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.DBox(*box))
    return cell


def conflicts(tiles, space):
    # Tiles closer than space to another tile: their halos of half the
    # space overlap
    tiles.merged_semantics = False
    halos = tiles.sized((um(space) + 1) // 2)
    overlaps = halos.merged(False, 2)
    halos.merged_semantics = False
    return tiles.interacting(halos.interacting(overlaps))


def fill(name, region, exclude, patterns, fill_space):
    # Fill passes from the largest tile down; each pass gets what the one
    # before it left, kept apart from its tiles by the pass's spacing.
    # A fixed pass keeps one grid from the die corner. A free pass lets the
    # origin move from one repeat to the next, so a tile fits into every
    # gap between routes that is wide enough, wherever it lies.
    region = region - exclude
    staging = layout.create_cell("%s_FILL_%s" % (top.name, name))
    tiles = pya.Region()
    for index, (shapes, box, pitch, spacing, free) in enumerate(patterns):
        cell = fill_cell("%s_%d" % (name, index + 1), shapes)
        footprint = pya.DBox(*box).to_itype(dbu)
        # An opening by half the tile drops slivers that cannot take a
        # tile, which keeps fill_region fast on what a pass leaves.
        half = um(min(box[2] - box[0], box[3] - box[1]) / 2) - 1
        opened = region.sized(-half).sized(half) & region
        rows, columns = pya.Vector(um(pitch[0]), 0), pya.Vector(0, um(pitch[1]))
        if free:
            staging.fill_region_multi(opened, cell.cell_index(), footprint, rows, columns,
                                      pya.Vector(um(spacing), um(spacing)), None, pya.Box())
        else:
            staging.fill_region(opened, cell.cell_index(), footprint, rows, columns, die.p1)
        placed = pya.Region()
        for parent in cell.each_parent_inst():
            for each in parent.child_inst().cell_inst.each_trans():
                placed.insert(footprint.transformed(each))
        if placed.is_empty():
            layout.delete_cell(cell.cell_index())
        log("%s pass %d: %d tiles of %.2f x %.2f um at %.2f x %.2f um%s" % (
            name, index + 1, placed.count(), box[2] - box[0], box[3] - box[1], pitch[0], pitch[1],
            ", free origin" if free else ""))
        region = region - placed.sized(um(spacing))
        tiles += placed

    # Tile pairs below the filler space
    # fill_region_multi keeps its margin between repeats only roughly: a few
    # tiles of different origins end up 0.3 to 0.4 um apart. Both tiles of
    # such a pair are dropped.
    dropped = conflicts(tiles, fill_space) if any(pattern[4] for pattern in patterns) else pya.Region()
    keys = set()
    affected = {}
    for polygon in dropped.each():
        box = polygon.bbox()
        keys.add((box.left, box.bottom, box.right, box.top))
        for instance in staging.each_overlapping_inst(box):
            affected[(instance.cell_index, str(instance.cell_inst))] = instance
    survivors = []
    for instance in affected.values():
        footprint = instance.cell.bbox()
        for each in instance.cell_inst.each_trans():
            box = footprint.transformed(each)
            if (box.left, box.bottom, box.right, box.top) not in keys:
                survivors.append(pya.CellInstArray(instance.cell_index, each))
    for instance in affected.values():
        instance.delete()
    for array in survivors:
        staging.insert(array)
    top.move_instances(staging)
    layout.delete_cell(staging.cell_index())
    if not dropped.is_empty():
        log("%s: %d tiles dropped below the %.2f um filler space" % (name, dropped.count(), fill_space))
    return tiles.count() - dropped.count()


def density(number):
    # Drawn metal and fill over the deck's windows: 800 um stepped by 400
    # from the die corner, plus a row and a column flush with the far edges.
    # Each piece between window edges is merged once and shared by the
    # windows that cover it.
    size = um(rule("MFil.h_w"))
    xs = list(range(die.left, die.right - size + 1, size // 2))
    ys = list(range(die.bottom, die.top - size + 1, size // 2))
    if xs[-1] + size < die.right:
        xs.append(die.right - size)
    if ys[-1] + size < die.top:
        ys.append(die.top - size)
    cuts_x = sorted(set(xs + [x + size for x in xs]))
    cuts_y = sorted(set(ys + [y + size for y in ys]))
    areas = {}
    for left, right in zip(cuts_x, cuts_x[1:]):
        for bottom, top_edge in zip(cuts_y, cuts_y[1:]):
            box = pya.Box(left, bottom, right, top_edge)
            material = pya.Region()
            for datatype in (0, 2, 22):
                material += pya.Region(top.begin_shapes_rec_touching(layer(number, datatype), box))
            material -= pya.Region(top.begin_shapes_rec_touching(layer(number, 24), box))
            areas[(left, bottom)] = (material & pya.Region(box)).area()
    windows = []
    for x in xs:
        for y in ys:
            covered = sum(area for (left, bottom), area in areas.items()
                          if x <= left < x + size and y <= bottom < y + size)
            windows.append((covered / float(size) ** 2, x, y))
    lowest, x, y = min(windows)
    return 100 * lowest, (x * dbu, y * dbu), 100 * sum(areas.values()) / die.area()


margin = 0.01

# Activ and GatPoly fill
# One tile carries an Activ square under a GatPoly square that encloses it by
# more than the GatPoly:filler end cap (GFil.j), so both layers gain density
# from the same area. GatPoly is the scarcer one: the rows hold about 10 %.
feol_region = {name: flat(*ld) for name, ld in feol.items()}
activ_keepout = (feol_region["Activ"].sized(um(rule("AFil.c1") + margin))
                 + (feol_region["Cont"] + feol_region["GatPoly"]).sized(um(rule("AFil.c") + margin))
                 + (feol_region["NWell"] + feol_region["nBuLay"]).sized(um(rule("AFil.d") + margin))
                 + feol_region["TRANS"].sized(um(rule("AFil.e") + margin))
                 + feol_region["PWell_block"].sized(um(rule("AFil.i") + margin))
                 + feol_region["Activ_nofill"])
poly_keepout = ((feol_region["Activ"] + feol_region["GatPoly"] + feol_region["Cont"] + feol_region["pSD"]
                 + feol_region["nSD_block"] + feol_region["SalBlock"]).sized(um(rule("GFil.d") + margin))
                + (feol_region["NWell"] + feol_region["nBuLay"]).sized(um(rule("GFil.e") + margin))
                + feol_region["TRANS"].sized(um(rule("GFil.f") + margin))
                + feol_region["GatPoly_nofill"])
feol_margin = max(rule("AFil.c"), rule("AFil.d"), rule("AFil.i"), rule("GFil.d"), rule("GFil.e")) + margin
feol_layers = [layer(*ld) for ld in feol.values()]
feol_exclude = (activ_keepout + poly_keepout
                + library_outlines(feol_layers, feol_margin, max(feol_margin, rule("Pad.d1R"))))
feol_exclude.merge()

activ_size = on_grid(min(rule("AFil.a"), 3.6))
end_cap = on_grid(rule("GFil.j") + 0.12)
poly_size = activ_size + 2 * end_cap
feol_pitch = on_grid(max(poly_size + rule("GFil.c"), activ_size + rule("AFil.b")) + 0.2)
tiles = fill("ACTIV", inside, feol_exclude, [
    ([((1, 22), (end_cap, end_cap, end_cap + activ_size, end_cap + activ_size)),
      ((5, 22), (0, 0, poly_size, poly_size))],
     (0, 0, poly_size, poly_size), (feol_pitch, feol_pitch), rule("GFil.c") + margin, False)],
     rule("GFil.c"))
log("Activ and GatPoly: %d tiles, Activ %.1f %% and GatPoly %.1f %% of a tile" % (
    tiles, 100 * activ_size ** 2 / feol_pitch ** 2, 100 * poly_size ** 2 / feol_pitch ** 2))

# Metal fill
# The big tile's pitch leaves an open area near 50 %, below the global
# maximum (Mn.k) and the window maximum (MnFil.k), since the I/O cells
# already carry about 80 % on Metal3 and up.
vertical = ("M2", "M4")
for name, number, short in metals:
    drawn = flat(number, 0, macros) + flat(number, 2, macros)
    fill_space = rule(short + "Fil.b")
    if short.startswith("TM"):
        spacing = max(fill_space, rule(short + "Fil.c")) + 0.05
        big, small = min(7.0, rule(short + "Fil.a1")), rule(short + "Fil.a")
        patterns = [(big, big, big + spacing, big + spacing, False),
                    (small, small, small + spacing, small + spacing, False)]
    else:
        spacing = max(rule("MFil.c"), fill_space) + margin
        big, small, longest = min(3.0, rule("MFil.a2")), rule(short + "Fil.a1"), rule("MFil.a2") - 0.2
        patterns = [(big, big, big + 1.2, big + 1.2, False)]

        # Metal2 carries only about 25 % inside the I/O cells, so its open
        # areas take the largest tile at the filler space to reach the
        # global minimum (Mn.j).
        if short == "M2":
            patterns = [(longest, longest, longest + spacing, longest + spacing, False)]

        # Metal2 and Metal3 hold 10 to 15 % of routing between the rows, and
        # only gap tiles bring their 800 um windows above the minimum
        # (MnFil.h): a square and a strip along the routing direction.
        if short in ("M2", "M3"):
            strip = (small, longest) if short in vertical else (longest, small)
            patterns += [(2 * small, 2 * small, 2 * small + spacing, 2 * small + spacing, True),
                         (strip[0], strip[1], strip[0] + spacing, strip[1] + spacing, True)]
        patterns.append((small, small, small + spacing, small + spacing, True))
    trans_space = rule(short + "Fil.d")
    exclude = (drawn.sized(um(spacing))
               + feol_region["TRANS"].sized(um(trans_space + margin))
               + flat(number, 23, macros) + flat(number, 24, macros) + flat(160, 0, macros))
    exclude += library_outlines([layer(number, 0), layer(number, 2)], spacing, opaque=macros)
    exclude.merge()
    tiles = fill(short, inside, exclude, [
        ([((number, 22), (0, 0, width, height))], (0, 0, width, height), (on_grid(pitch_x), on_grid(pitch_y)),
         spacing, free) for width, height, pitch_x, pitch_y, free in patterns], fill_space)
    lowest, corner, overall = density(number)
    log("%s: %d tiles, lowest window %.1f %% at (%g,%g), global %.1f %%" % (
        name, tiles, lowest, corner[0], corner[1], overall))

# Output
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
log("wrote %s" % output)
