import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("routed_gds")
parser.add_argument("sealring_gds")
parser.add_argument("output_gds")
parser.add_argument("--front", help="front-end fill GDS from fill_front.py")
parser.add_argument("--no-metal-fill", action="store_true")
parser.add_argument("--threads", type=int, default=3)
args = parser.parse_args()
start = time.time()

layout = db.Layout()
layout.read(args.routed_gds)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def mm2(region):
    return region.area() * dbu * dbu / 1e6


# DIE AND SEAL RING
boundary = layout.find_layer(189, 4)
die = top.bbox(boundary) if boundary is not None else top.bbox()
seal = db.Layout()
seal.read(args.sealring_gds)
seal_top = seal.top_cell()
seal_edge = seal_top.bbox(seal.layer(39, 4))
if seal_edge != die:
    sys.exit(f"seal ring edge {seal_edge} is not the die {die}")
seal_ring = db.Region(seal_top.begin_shapes_rec(seal.layer(39, 0))).merged()
fill_area = seal_ring.holes().sized(-um(6.0))
if fill_area.is_empty():
    sys.exit(f"{args.sealring_gds} has no closed EdgeSeal ring")

outlines = db.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())

# FRONT-END FILL
# The file is reused as it is, so it must still clear every cell of this database.
if args.front:
    front = db.Layout()
    front.read(args.front)
    if front.top_cell().name != top.name:
        sys.exit(f"{args.front} has top cell {front.top_cell().name}, not {top.name}")
    for layer in (1, 5):
        index = front.find_layer(layer, 22)
        if index is None:
            sys.exit(f"{args.front} has no {layer}/22 fill")
        shapes = db.Region(front.top_cell().shapes(index))
        overlap = shapes.interacting(outlines)
        if not overlap.is_empty():
            sys.exit(f"{args.front}: {overlap.count()} {layer}/22 boxes lie on cells, first at {overlap[0].bbox()}")
        top.shapes(layout.layer(layer, 22)).insert(front.top_cell().shapes(index))
        print(f"front fill {layer}/22: {shapes.count()} boxes, {mm2(shapes):.3f} mm2")

# METAL FILL
# Fill stays off the SRAMs' own layers (Metal1 to Metal4) and away from bond pads.
sram_marker = layout.find_layer(25, 0)
srams = []
sram_outlines = db.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if sram_marker is not None and not cell.bbox(sram_marker).empty():
        sram_outlines.insert(instance.bbox())
        srams.append(instance.cell_index)

metals = [  # name, layer, space to metal, space to TRANS, off SRAMs, boxes (size, pitch in um)
    ("Metal1", 8, 1.0, 1.0, True, [(3.0, 4.2), (1.4, 2.0), (1.0, 1.6)]),
    ("Metal2", 10, 1.0, 1.0, True, [(3.0, 4.2), (1.4, 2.0), (1.0, 1.6)]),
    ("Metal3", 30, 1.0, 1.0, True, [(3.0, 4.2), (1.4, 2.0), (1.0, 1.6)]),
    ("Metal4", 50, 1.0, 1.0, True, [(3.0, 4.6), (1.4, 2.0), (1.0, 1.6)]),
    ("Metal5", 67, 1.0, 1.0, False, [(3.0, 4.6), (1.4, 2.0), (1.0, 1.6)]),
    ("TopMetal1", 126, 3.1, 4.9, False, [(6.0, 9.1)]),
    ("TopMetal2", 134, 3.1, 4.9, False, [(6.0, 9.1)]),
]

# An 800 um density window over the macro band loses up to a third of its area to the SRAMs on
# the layers they block. Within 200 um of them those layers therefore keep only 0.5 um from
# drawn metal (MFil.c asks 0.42 um) and first take the widest legal box (MFil.a2 allows 5 um).
sram_band = sram_outlines.sized(um(200.0))
near_space = 0.5
dense_size, dense_pitch = 5.0, 5.6

fill = db.Layout()
fill.dbu = dbu
fill_top = fill.create_cell("fill")


# fill_region hands a polygon that takes no box at all to its last argument, not to the remaining
# parts, so both go on to the next box size.
def place_boxes(region, name, layer, size, pitch):
    pattern = fill.create_cell(f"{name}_{size}")
    pattern.shapes(fill.layer(layer, 22)).insert(db.DBox(0, 0, size, size).to_itype(dbu))
    left = db.Region()
    too_small = db.Region()
    fill_top.fill_region(region, pattern.cell_index(), db.DBox(0, 0, size, size).to_itype(dbu),
                         db.Vector(um(pitch), 0), db.Vector(0, um(pitch)), None, left,
                         db.Vector(um(pitch - size), um(pitch - size)), too_small)
    return left + too_small


for name, layer, space, trans_space, sram_keep_out, boxes in metals if not args.no_metal_fill else []:
    tiles = db.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = args.threads
    tiles.tile_size(250, 250)

    sources = [((layer, 0), space), ((layer, 2), space), ((layer, 22), 0.42), ((layer, 23), 0.0),
               ((layer, 24), space), ((160, 0), 0.0), ((26, 0), trans_space), ((41, 0), 3.0)]
    border = max(margin for source, margin in sources) + 1.0
    tiles.tile_border(border, border)
    terms = []
    near_terms = []
    iterators = []
    for (source_layer, datatype), margin in sources:
        index = layout.find_layer(source_layer, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        if sram_keep_out:
            iterator.unselect_cells(srams)
        iterators.append(iterator)
        source = f"s{source_layer}_{datatype}"
        tiles.input(source, iterator)
        terms.append(f"{source}.sized({um(margin)})")
        near_terms.append(f"{source}.sized({um(near_space if margin == space else margin)})")

    # The tiling processor keeps no reference to a region input, so the names below must live
    # until execute() has returned.
    sram_keep = sram_outlines.sized(um(space)) if sram_keep_out else db.Region()
    band = sram_band if sram_keep_out else db.Region()
    band_edge = band.sized(um(dense_pitch - dense_size))
    tiles.input("area", fill_area)
    tiles.input("sram", sram_keep)
    tiles.input("band", band)
    tiles.input("band_edge", band_edge)
    allowed = db.Region()
    near = db.Region()
    tiles.output("allowed", allowed)
    tiles.output("near", near)
    tiles.queue(f"_output(allowed, (area & _tile) - sram - band_edge - ({' + '.join(terms)}))")
    tiles.queue(f"_output(near, (area & band & _tile) - sram - ({' + '.join(near_terms)}))")
    tiles.execute(f"{name} fill area")
    allowed.merge()
    near.merge()

    remaining = allowed + place_boxes(near, name, layer, dense_size, dense_pitch)
    allowed += near
    for size, pitch in boxes:
        remaining = place_boxes(remaining, name, layer, size, pitch)

    # fill_region picks its own origin for each polygon, off the 5 nm grid. Snapping moves a
    # box by 2 nm at most and keeps its size, within the margins above.
    fill_top.flatten(-1, True)
    target = fill.layer(layer, 22)
    boxes = db.Region(fill_top.shapes(target)).snapped(um(0.005), um(0.005))

    # Boxes in neighbouring polygons of the fill area can meet closer than 0.42 um (MFil.b) at a
    # corner, so both boxes of such a pair are dropped.
    boxes = boxes.not_interacting(boxes.space_check(um(0.42)).edges())
    fill_top.shapes(target).clear()
    fill_top.shapes(target).insert(boxes)
    print(f"{name}: fill area {mm2(allowed):.3f} mm2, fill {mm2(db.Region(fill_top.shapes(target))):.3f} mm2, "
          f"{fill_top.shapes(target).size()} boxes ({time.time() - start:.0f} s)")

for index in fill.layer_indexes():
    info = fill.get_info(index)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(fill_top.shapes(index))

# SEAL RING INTO THE TOP CELL
for index in seal.layer_indexes():
    info = seal.get_info(index)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(seal_top.begin_shapes_rec(index))

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output_gds, options)
print(f"wrote {args.output_gds} in {time.time() - start:.0f} s")
