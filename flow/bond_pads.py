# Bond pad centres of a streamed die for the pad table:
# klayout -zz -r flow/bond_pads.py -rd gds=FILE -rd top=CELL -rd out=TSV

import pya

passivation = (9, 0)


def fail(message):
    raise RuntimeError("bond_pads: " + message)


layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    fail("no cell %s in %s" % (top, gds))
opening = layout.find_layer(*passivation)
if opening is None:
    fail("%s has no passivation layer %d/%d" % (gds, passivation[0], passivation[1]))

# A bond pad is a child cell of the top, under 100 um across, with a passivation opening
rows = []
for inst in top_cell.each_inst():
    cell = inst.cell
    box = cell.bbox().to_dtype(layout.dbu)
    if box.width() > 100.0 or box.height() > 100.0:
        continue
    region = pya.Region(cell.begin_shapes_rec(opening))
    if region.is_empty():
        continue
    centre = inst.dcplx_trans * region.bbox().to_dtype(layout.dbu).center()
    rows.append((cell.name, centre.x, centre.y))

if not rows:
    fail("no bond pad in %s" % gds)
with open(out, "w") as stream:
    stream.write("cell\tx_um\ty_um\n")
    for name, x, y in sorted(rows, key=lambda row: (row[1], row[2])):
        stream.write("%s\t%.1f\t%.1f\n" % (name, x, y))
print("bond_pads: %d bond pads of cell %s" % (len(rows), ", ".join(sorted({row[0] for row in rows}))))
