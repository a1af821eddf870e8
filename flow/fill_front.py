import sys
import time

import klayout.db as db

routed_gds, sealring_gds, output_gds = sys.argv[1:4]
start = time.time()

layout = db.Layout()
layout.read(routed_gds)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# FILL AREA
# Fill keeps 6 um inside the seal ring (Seal.b asks 4.9 um for Activ).
seal = db.Layout()
seal.read(sealring_gds)
seal_ring = db.Region(seal.top_cell().begin_shapes_rec(seal.layer(39, 0))).merged()
fill_area = seal_ring.holes().sized(-um(6.0))
if fill_area.is_empty():
    sys.exit(f"{sealring_gds} has no closed EdgeSeal ring")

# KEEP-OUTS
# Every placed cell keeps its whole outline free of Activ and GatPoly fill, vias included.
# 1.5 um covers the fill spacings to Cont, GatPoly, NWell, TRANS and PWell:block edges.
pad_layer = layout.find_layer(41, 0)  # dfpad
cells = db.Region()
bond_pads = db.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if pad_layer is not None and not cell.bbox(pad_layer).empty():
        bond_pads.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
keep_out = cells.sized(um(1.5)) + bond_pads.sized(um(11.5))  # Pad.d1R asks 11.2 um

front_layers = [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                (31, 0), (32, 0), (46, 21)]
for layer, datatype in front_layers:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        keep_out += db.Region(top.shapes(index)).sized(um(1.5))

fill_area -= keep_out
print(f"front fill area {fill_area.area() * dbu * dbu / 1e6:.3f} mm2")

# PATTERNS
# GatPoly fill covers each Activ fill box with 0.2 um or more on every side (GFil.j), as the
# kit's own fill overlaps the two. Side by side, the free area cannot hold the 15% GatPoly.
fill = db.Layout()
fill.dbu = dbu
fill_top = fill.create_cell(top.name)
activ_fill = fill.layer(1, 22)
poly_fill = fill.layer(5, 22)

patterns = [  # poly box, Activ box inside it, pitch (um)
    ((5.0, 5.0), (4.6, 4.0), 5.8),
    ((2.6, 2.6), (2.2, 2.0), 3.4),
    ((1.6, 1.6), (1.2, 1.2), 2.4),
]
remaining = fill_area
for (poly_w, poly_h), (activ_w, activ_h), pitch in patterns:
    pattern = fill.create_cell(f"front_{poly_w}")
    pattern.shapes(poly_fill).insert(db.DBox(0, 0, poly_w, poly_h).to_itype(dbu))
    x = (poly_w - activ_w) / 2
    y = (poly_h - activ_h) / 2
    pattern.shapes(activ_fill).insert(db.DBox(x, y, x + activ_w, y + activ_h).to_itype(dbu))
    left = db.Region()
    fill_top.fill_region(remaining, pattern.cell_index(), db.DBox(0, 0, poly_w, poly_h).to_itype(dbu),
                         db.Vector(um(pitch), 0), db.Vector(0, um(pitch)), None, left,
                         db.Vector(um(0.85), um(0.85)), None)
    remaining = left

# GRID
# fill_region picks its own origin for each polygon, off the 5 nm grid. Snapping moves a
# box by 2 nm at most and keeps its size, and the margins above allow for that.
fill_top.flatten(-1, True)
for index, name in ((activ_fill, "Activ"), (poly_fill, "GatPoly")):
    boxes = db.Region(fill_top.shapes(index)).snapped(um(0.005), um(0.005))
    fill_top.shapes(index).clear()
    fill_top.shapes(index).insert(boxes)


# SPACING ACROSS POLYGONS
# fill_region gives each polygon of the fill area its own origin, and the margin above holds
# only between boxes of one polygon and the polygons left for the next pattern. Two polygons
# that lie close, across a thin keep-out, can carry boxes nearer than the 0.8 um of GFil.c
# (the kit's extra-rules deck found 5 such pairs on release-4's chip GDS). Both boxes of each
# such pair go, with the Activ boxes inside them.
poly_boxes = db.Region(fill_top.shapes(poly_fill))
close = poly_boxes.space_check(um(0.8))
dropped = poly_boxes.interacting(close.edges())
if not dropped.is_empty():
    activ_boxes = db.Region(fill_top.shapes(activ_fill))
    fill_top.shapes(poly_fill).clear()
    fill_top.shapes(poly_fill).insert(poly_boxes - dropped)
    fill_top.shapes(activ_fill).clear()
    fill_top.shapes(activ_fill).insert(activ_boxes.not_inside(dropped))
print(f"GatPoly boxes closer than 0.8 um to a box of another polygon: {dropped.count()} removed")
left_close = db.Region(fill_top.shapes(poly_fill)).space_check(um(0.8))
if not left_close.is_empty():
    sys.exit(f"{left_close.count()} GatPoly fill pairs are still closer than 0.8 um")

for index, name in ((activ_fill, "Activ"), (poly_fill, "GatPoly")):
    area = db.Region(fill_top.shapes(index)).area() * dbu * dbu
    print(f"{name} fill {area / 1e6:.3f} mm2, {fill_top.shapes(index).size()} boxes")

options = db.SaveLayoutOptions()
options.write_context_info = False
fill.write(output_gds, options)
print(f"wrote {output_gds} in {time.time() - start:.0f} s")
