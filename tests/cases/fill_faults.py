# Run as: $PYTHON_EXE tests/cases/fill_faults.py layouts OUT_DIR
#     or: $PYTHON_EXE tests/cases/fill_faults.py check FILL_GDS [TOP_CELL]
#     or: $PYTHON_EXE tests/cases/fill_faults.py unguarded ROUTED_GDS SEAL_GDS OUT_GDS
import runpy
import sys
from pathlib import Path

import klayout.db as db

METAL1 = (8, 0)
EDGE_SEAL = (39, 0)
ACTIV_FILL = (1, 22)
POLY_FILL = (5, 22)
POLY_FILL_SPACE = 0.8  # GFil.c


def write_gds(path, name, layers):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    for (layer, datatype), boxes in layers.items():
        index = layout.layer(layer, datatype)
        for box in boxes:
            top.shapes(index).insert(db.DBox(*box))
    return layout, top


def layouts(out):
    out.mkdir(parents=True, exist_ok=True)

    # SEAL RING
    # A 2 um ring around 0..80 um, so the fill area is 8..72 um on each side.
    ring = [(0, 0, 80, 2), (0, 78, 80, 80), (0, 2, 2, 78), (78, 2, 80, 78)]
    layout, _ = write_gds(out, "fill_case_seal", {EDGE_SEAL: ring})
    layout.write(str(out / "fill_case_seal.gds"))

    # ROUTED LAYOUT
    # Metal1 bars whose 1.5 um keep-outs leave two 5 um pockets, at (41.5, 27.5) and at
    # (36.2, 32.9), 0.3 um apart in x and 0.4 um in y, as the via keep-outs between rows did on
    # the chip. Each pocket is a polygon of its own and holds one box of the largest pattern.
    # The fill above y = 60 um is far from both.
    layout, top = write_gds(out, "fill_case", {})
    bars = [(8.0, 8.0, 32.0, 23.0), (8.0, 8.0, 64.0, 18.0), (48.0, 8.0, 24.0, 27.0),
            (42.7, 34.0, 29.3, 4.0), (34.5, 30.5, 5.5, 0.9), (8.0, 34.0, 26.7, 38.0),
            (34.5, 39.4, 37.5, 19.1)]
    for x, y, width, height in bars:
        bar = layout.create_cell(f"bar_{x:g}_{y:g}")
        bar.shapes(layout.layer(*METAL1)).insert(db.DBox(0, 0, width, height))
        top.insert(db.DCellInstArray(bar.cell_index(), db.DTrans(x, y)))
    layout.write(str(out / "fill_case.gds"))

    # PLANTED FILL
    # Two GatPoly fill boxes 0.4 um apart, each over its Activ fill box.
    layout, _ = write_gds(out, "fill_case", {
        POLY_FILL: [(10, 10, 11.6, 11.6), (12.0, 10, 13.6, 11.6)],
        ACTIV_FILL: [(10.2, 10.2, 11.4, 11.4), (12.2, 10.2, 13.4, 11.4)],
    })
    layout.write(str(out / "fill_close.gds"))


def check(path, cell="fill_case"):
    layout = db.Layout()
    layout.read(str(path))
    dbu = layout.dbu
    top = layout.cell(cell)
    if top is None:
        sys.exit(f"FILL FAIL {path} has no cell {cell}")
    poly = db.Region(top.begin_shapes_rec(layout.layer(*POLY_FILL)))
    activ = db.Region(top.begin_shapes_rec(layout.layer(*ACTIV_FILL)))
    if poly.is_empty():
        sys.exit(f"FILL FAIL {path} has no GatPoly fill")
    close = poly.space_check(int(round(POLY_FILL_SPACE / dbu)))
    bare = activ.not_inside(poly)
    print(f"{path}: {poly.count()} GatPoly boxes, {close.count()} pairs under {POLY_FILL_SPACE} um, "
          f"{bare.count()} Activ boxes outside GatPoly")
    for pair in close.each():
        box = pair.bbox()
        print(f"  close pair at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})")
    if not close.is_empty() or not bare.is_empty():
        sys.exit("FILL FAIL")
    print("FILL PASS")


def unguarded(routed, seal, output):
    # The removal step finds nothing, so the script's own last check must stop it.
    db.Region.interacting = lambda self, other: db.Region()
    sys.argv = ["fill_front.py", routed, seal, output]
    runpy.run_path(str(Path(__file__).resolve().parents[2] / "flow" / "fill_front.py"), run_name="__main__")


if __name__ == "__main__":
    mode = sys.argv[1]
    if mode == "layouts":
        layouts(Path(sys.argv[2]))
    elif mode == "check":
        check(Path(sys.argv[2]), *sys.argv[3:4])
    elif mode == "unguarded":
        unguarded(*sys.argv[2:5])
    else:
        sys.exit(f"unknown mode {mode}")
