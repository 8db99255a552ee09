# Stream-out: the routed DEF with every cell's layout from the kit and the
# partition, run as klayout -zz -r flow/gds.py -rd def=... -rd out=... -rd top=...
import os
import glob
import re
import sys
import pya


def fail(message):
    """Stop with the message and a failing exit code: under klayout -zz, sys.exit with
    a message returns 0 and prints nothing"""
    raise RuntimeError(message)


kit_ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

lef_files = [os.path.join(kit_ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
             os.path.join(kit_ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
gds_files = [os.path.join(kit_ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
if top == "havre_gbb":
    lef_files += [os.path.join(kit_ref, "sg13g2_io", "lef", "sg13g2_io.lef")]
    gds_files += [os.path.join(kit_ref, "sg13g2_io", "gds", "sg13g2_io.gds")]
    for master in sram_masters.split():
        lef_files.append(os.path.join(kit_ref, "sg13g2_sram", "lef", master + ".lef"))
        gds_files.append(os.path.join(kit_ref, "sg13g2_sram", "gds", master + ".gds"))
    top_block = "gbb_corr"
    lef_files.append(block_lef)
    gds_files.append(block_gds)

# LEF and DEF options from the platform's technology file, with absolute
# paths, since relative ones count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are abstracts: empty them and take the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
def cell_shapes(source, cell):
    """A cell's own shapes by layer, for comparing two cells of one name"""
    shapes = {}
    for index in source.layer_indexes():
        region = pya.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = source.get_info(index)
            key = (info.layer, info.datatype)
            shapes[key] = shapes[key] + region if key in shapes else region
    return shapes


def read_block(path):
    """The partition's layout into its abstract's cell. Its cells that share a name with
    one already in the layout (the kit's cells, and vias that the top's DEF defines too)
    must be equal to it and are not read a second time: read into the same cell, their
    shapes would stand twice (run r11's die GDS had every such shape twice)."""
    block = pya.Layout()
    block.read(path)
    block_top = block.cell(top_block)
    if block_top is None:
        fail("gds: no cell %s in %s" % (top_block, path))
    shared = 0
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index() or not layout.has_cell(cell.name):
            continue
        ours = cell_shapes(layout, layout.cell(cell.name))
        theirs = cell_shapes(block, cell)
        if set(ours) != set(theirs) or any(not (ours[k] ^ theirs[k]).is_empty() for k in ours):
            fail("gds: cell %s differs between the partition and the top" % cell.name)
        shared += 1
    abstract = layout.cell(top_block)
    abstract.name = top_block + "_abstract"
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    real = layout.cell(top_block)
    if real is None or real.is_empty():
        fail("gds: partition %s not read" % top_block)
    for parent in [layout.cell(i) for i in abstract.each_parent_cell()]:
        for inst in parent.each_inst():
            if inst.cell_index == abstract.cell_index():
                inst.cell_index = real.cell_index()
    layout.delete_cell(abstract.cell_index())
    print("gds: partition %s read, %d of its cells equal to the top's and shared" % (top_block, shared))


for path in gds_files:
    if not os.path.exists(path):
        fail("gds: missing layout " + path)
    if top == "havre_gbb" and path == block_gds:
        read_block(path)
    else:
        layout.read(path)

# Bond pads: the kit's 70 um square bond pad (its bondpad PCell, as the kit's
# bondpad.py makes it), with two changes for the kit's pad rules, and one outside
# each pad cell, in the space between the pad ring and the seal ring:
# - 8 um of exit metal on every layer of the pad (Metal3 to TopMetal2) joins it to
#   the pad cell's pad pin, whose own metal runs only about 4 um into the cell
#   before it narrows (Pad.fR: 7 um of exit metal at the pad's full width);
# - no TopVia2 under the passivation opening (Pad.kR). The pad's TopMetal2 meets the
#   pad cell's TopMetal2 through the exit metal, and the cell joins its layers. The
#   kit's pad rings its opening with TopVia2 across the opening's edge; they go too.
# The pad pin lies 5 to 75 um along the cell's outer edge, from 0 to 3 um deep.
exit_length = 8.0
pad_size = 70.0
exit_layers = [(30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
top_via2 = (133, 0)
passivation = (9, 0)


def make_bondpad(layout):
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        fail("gds: the kit's SG13_dev library is not loaded (run under klayout -n sg13g2)")
    declaration = library.layout().pcell_declaration("bondpad")
    if declaration is None:
        fail("gds: the kit's bondpad PCell is missing")
    variant = layout.cell(layout.add_pcell_variant(library, declaration.id(),
                                                   {"diameter": "%gu" % pad_size, "shape": "square"}))
    pad = layout.create_cell("gbb_bondpad")
    half = int(round(pad_size / 2 / layout.dbu))
    if variant.bbox() != pya.Box(-half, -half, half, half):
        fail("gds: the kit's bond pad is %s, not %g um square" % (variant.bbox(), pad_size))
    opening = None
    for index in layout.layer_indexes():
        region = pya.Region(variant.begin_shapes_rec(index))
        info = layout.get_info(index)
        if (info.layer, info.datatype) == passivation:
            opening = region
    if opening is None or opening.is_empty():
        fail("gds: the kit's bond pad has no passivation opening")
    layers = set()
    removed = 0
    for index in layout.layer_indexes():
        region = pya.Region(variant.begin_shapes_rec(index))
        if region.is_empty():
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        layers.add(key)
        if key == top_via2:
            # The kit's pad rings its opening with TopVia2 that straddle its edge
            kept = region.not_interacting(opening)
            removed += region.count() - kept.count()
            region = kept
        pad.shapes(index).insert(region)
    missing = [key for key in exit_layers if key not in layers]
    if missing:
        fail("gds: the kit's bond pad lacks layers %s" % missing)
    # Exit metal on the pad's inner edge (+y), toward the pad cell
    strip = pya.Box(-half, half, half, half + int(round(exit_length / layout.dbu)))
    for key in exit_layers:
        pad.shapes(layout.layer(*key)).insert(strip)
    layout.delete_cell(variant.cell_index())
    print("gds: bond pad from the kit's PCell, %d TopVia2 at the opening left out, %g um of exit metal on %d layers"
          % (removed, exit_length, len(exit_layers)))
    return pad


if top == "havre_gbb":
    bondpad = make_bondpad(layout)
    top_cell = layout.cell(top)
    pads = [inst for inst in top_cell.each_inst() if inst.cell.name.startswith("sg13g2_IOPad")]
    # Pad centre 40 um along the cell edge and half a pad plus the exit metal outside it
    offset = pya.Trans(pya.Vector(int(round(40.0 / layout.dbu)),
                                  -int(round((pad_size / 2 + exit_length) / layout.dbu))))
    for inst in pads:
        top_cell.insert(pya.CellInstArray(bondpad.cell_index(), inst.trans * offset))
    print("gds: %d bond pads" % len(pads))

# Notches at macro pins. Where the router leaves a pin with a wire that runs over the
# pin's end and turns off it a little to one side, the deck's Metal2 space check
# measures corner to corner across the wire (run r18: 0.209 um at FITST's
# A_BIST_DIN[12], one M2.b marker; the router reported none). We widen the turning
# wire beside such a notch by a strip of the same net, as long as the space rule, so
# that its edge lines up with the pin's.
space_rule = 210
macro_prefixes = ("RM_IHPSG13_", "gbb_corr")
routing_layers = [(10, 0), (30, 0), (50, 0)]


def routing_near(cell, index, box):
    region = pya.Region()
    for shape in cell.shapes(index).each_overlapping(box):
        region.insert(shape.polygon)
    for inst in cell.each_overlapping_inst(box):
        if inst.cell.name.startswith("VIA"):
            region += pya.Region(inst.cell.begin_shapes_rec(index)).transformed(inst.cplx_trans)
    return region


def notch_strip(corner, other, local, own, wire):
    """A strip beside one corner of a notch that clears it, or None"""
    candidates = [
        pya.Box(corner.x, corner.y, other.x, corner.y + (space_rule if corner.y > other.y else -space_rule)),
        pya.Box(corner.x, corner.y, corner.x + (space_rule if corner.x > other.x else -space_rule), other.y),
    ]
    others = local - local.interacting(pya.Region(wire))
    for strip in candidates:
        if strip.width() == 0 or strip.height() == 0 or (pya.Region(strip) - own).is_empty():
            continue
        if not others.interacting(pya.Region(strip).sized(space_rule)).is_empty():
            continue
        trial = (own + pya.Region(strip)).merged()
        if trial.notch_check(space_rule).interacting(pya.Region(strip.enlarged(space_rule, space_rule))).is_empty():
            return strip, trial
    return None


def fill_pin_notches(layout, cell):
    macros = [inst for inst in cell.each_inst() if inst.cell.name.startswith(macro_prefixes)]
    filled = 0
    for key in routing_layers:
        index = layout.find_layer(*key)
        if index is None:
            continue
        for inst in macros:
            for wire in routing_near(cell, index, inst.bbox()).merged().each():
                window = wire.bbox().enlarged(1000, 1000)
                local = (pya.Region(cell.begin_shapes_rec_touching(index, window)) & pya.Region(window)).merged()
                own = local.interacting(pya.Region(wire))
                for pair in own.notch_check(space_rule).each():
                    found = (notch_strip(pair.second.p1, pair.first.p1, local, own, wire)
                             or notch_strip(pair.first.p1, pair.second.p1, local, own, wire))
                    if found is None:
                        print("gds: notch at %s on layer %d/%d left as routed" % (pair.to_dtype(layout.dbu), key[0], key[1]))
                        continue
                    strip, own = found
                    cell.shapes(index).insert(strip)
                    print("gds: notch at a macro pin filled on layer %d/%d, %s" % (key[0], key[1], strip.to_dtype(layout.dbu)))
                    filled += 1
    print("gds: %d notches at macro pins filled" % filled)


fill_pin_notches(layout, layout.cell(top))

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

# The SRAMs' bit-cell kit holds a few placeholder cells that are empty by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
if errors:
    fail("gds: %d errors" % errors)

# No time stamps, so that the same database streams to the same file: signoff knows a
# partition's GDS by its content, from the run that passed it
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_file, options)
print("gds: wrote %s with %d cells" % (out_file, result.cells()))
