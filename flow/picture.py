#!/usr/bin/env python3
# Under openroad -python: picture.py DB.odb OUT.png writes OUT.png.boxes.
# Under a Python with klayout: picture.py OUT.png draws them.
import sys

KINDS = {"cell": 0x9cc49c, "flop": 0x4a8f4a, "macro": 0x6a7fb0, "pad": 0xc08040, "blockage": 0xe0e0e0}


def dump(odb_path, png):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    with open(png + ".boxes", "w") as out:
        die = block.getDieArea()
        out.write("die %d %d %d %d\n" % (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
        for blockage in block.getBlockages():
            b = blockage.getBBox()
            out.write("blockage %d %d %d %d\n" % (b.xMin(), b.yMin(), b.xMax(), b.yMax()))
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isFiller():
                continue
            if master.isBlock():
                kind = "macro"
            elif master.getName().startswith("sg13g2_IOPad"):
                kind = "pad"
            elif master.isCore():
                kind = "flop" if inst.findITerm("SCD") is not None else "cell"
            else:
                continue
            b = inst.getBBox()
            out.write("%s %d %d %d %d\n" % (kind, b.xMin(), b.yMin(), b.xMax(), b.yMax()))


def draw(png, width=1600):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    top = layout.create_cell("chip")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(KINDS, 1)}
    frame = layout.layer(len(KINDS) + 1, 0)
    for line in open(png + ".boxes"):
        kind, *coords = line.split()
        box = kdb.Box(*map(int, coords))
        if kind == "die":
            top.shapes(frame).insert(box)
            die = box
        else:
            top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for kind in ("blockage", "cell", "flop", "macro", "pad"):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0" % (list(KINDS).index(kind) + 1)
        node.fill_color = KINDS[kind]
        node.frame_color = KINDS[kind] if kind in ("cell", "flop", "blockage") else 0x303030
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % (len(KINDS) + 1)
    node.frame_color = 0x000000
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false")):
        view.set_config(key, value)
    view.max_hier()
    view.zoom_box(kdb.DBox(die.left, die.bottom, die.right, die.top) * layout.dbu)
    view.save_image(png, width, int(width * die.height() / die.width()))


if __name__ == "__main__":
    if len(sys.argv) == 3:
        dump(sys.argv[1], sys.argv[2])
    else:
        draw(sys.argv[1])
