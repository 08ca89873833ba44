import sys

import pya

# ARGUMENTS
# Given by klayout -rd: input_file and output.
layout = pya.Layout()
layout.read(input_file)
top = layout.top_cells()[0]
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def flat(layer, datatype):
    region = pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
    region.merge()
    return region


# FILL BOUNDARY
# Fill stays inside the seal ring's inner edge.
seal = flat(39, 0)
inside = seal.holes()
if inside.is_empty():
    print("ERROR: no seal ring found")
    sys.exit(1)
inside = inside.sized(-um(2.0))

# CELL OUTLINES
# Every placed master keeps its own layers, so its outline is a keep-out for the device layers. Macros, pads
# and pad fillers keep out of every metal as well.
outlines = pya.Region()
blocks = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or inside.bbox().inside(instance.bbox()):
        continue
    outlines.insert(instance.bbox())
    if not name.startswith("sg13g2_") or name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        blocks.insert(instance.bbox())
outlines.merge()
blocks.merge()


def fill(name, shapes, keepout, width, height, pitch_x, pitch_y):
    cell = layout.create_cell(f"FILL_{name}")
    margin_x = (pitch_x - width) / 2
    margin_y = (pitch_y - height) / 2
    for layer, datatype in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(
            pya.Box(um(margin_x), um(margin_y), um(margin_x + width), um(margin_y + height)))
    region = inside - keepout
    region.merge()
    footprint = pya.Box(0, 0, um(pitch_x), um(pitch_y))
    top.fill_region(region, cell.cell_index(), footprint, None, None, pya.Vector(), None)
    count = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    print(f"{name}: {count} fill cells")
    return cell


# ACTIV AND GATPOLY
# The cell rows are full of filler cells, so device fill fits only around the core and in the keep-out.
# One square carries both fill layers, because the deck spaces GatPoly fill from drawn Activ only, and
# both then pass their global minimum from that area alone. The GatPoly square overhangs the Activ square
# by 0.2 um on every side, since the deck asks for a 0.18 um end cap over Activ fill (GFil.j).
device_keepout = outlines.sized(um(1.5))
fill_cell = fill("ACTIV_POLY", [(1, 22)], device_keepout, 3.4, 3.4, 5.0, 5.0)
fill_cell.shapes(layout.layer(5, 22)).insert(pya.Box(um(0.6), um(0.6), um(4.4), um(4.4)))

# METALS
# Metal1 also keeps out of the cell rows, where the rails and pins leave no room for a square. The squares
# keep 0.45 um from drawn metal and from each other (0.42 um in the deck), so that the windows over the macro
# rows reach the deck's 25% (MnFil.h) and Metal2 its global 35% (M2.j).
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
for name, layer in metal_layers.items():
    keepout = flat(layer, 0).sized(um(0.45)) + blocks.sized(um(1.0))
    if name == "Metal1":
        keepout += outlines.sized(um(0.5))
    fill(name, [(layer, 22)], keepout, 3.0, 3.0, 3.45, 3.45)

    # Small squares then take the gaps between the routes that the large ones leave. Metal4 has enough
    # without them, and with them it came within 1% of the deck's global maximum of 60% (Mn.k).
    if name != "Metal4":
        keepout += flat(layer, 22).sized(um(0.45))
        fill(f"{name}_small", [(layer, 22)], keepout, 1.0, 1.0, 1.45, 1.45)

for name, layer in {"TopMetal1": 126, "TopMetal2": 134}.items():
    keepout = flat(layer, 0).sized(um(3.5)) + blocks.sized(um(3.5))
    fill(name, [(layer, 22)], keepout, 6.0, 6.0, 9.0, 9.0)

layout.write(output)
print(f"wrote {output}")
