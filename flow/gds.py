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
    # Bond pads from the flow's platform, one outside each pad cell
    bondpad_gds = os.path.join(platform_dir, "gds", "bondpad_70x70.gds")
    gds_files.append(bondpad_gds)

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

# A 70 um bond pad abuts the pad pin of each pad cell on its outer edge, 5 um in from
# each side, in the space between the pad ring and the seal ring
if top == "havre_gbb":
    bondpad = layout.cell("bondpad_70x70")
    if bondpad is None or bondpad.is_empty():
        fail("gds: bond pad layout missing")
    top_cell = layout.cell(top)
    pads = [inst for inst in top_cell.each_inst() if inst.cell.name.startswith("sg13g2_IOPad")]
    offset = pya.Trans(pya.Vector(int(round(5.0 / layout.dbu)), int(round(-70.0 / layout.dbu))))
    for inst in pads:
        top_cell.insert(pya.CellInstArray(bondpad.cell_index(), inst.trans * offset))
    print("gds: %d bond pads" % len(pads))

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
