import argparse
import os
import re
import sys
import time

import klayout.db as db

# Every layer under Metal1 in the kit's stack: wells, buried layer, active, gate oxide, poly,
# implants, salicide block, contacts, and the device recognition layers that LVS reads.
FRONT_END = ["Substrate", "nBuLay", "NWell", "PWell", "Activ", "ThickGateOx", "GatPoly", "nSD", "pSD",
             "SalBlock", "EXTBlock", "Cont", "TRANS", "Recog", "DigiBnd", "SRAM", "PolyRes", "RES",
             "HeatRes", "HeatTrans"]

# These must hold shapes in both files, since every standard cell and the front-end fill use them.
REQUIRED = ["Activ.drawing", "Activ.filler", "GatPoly.drawing", "GatPoly.filler", "Cont.drawing",
            "pSD.drawing", "NWell.drawing"]

parser = argparse.ArgumentParser()
parser.add_argument("frozen_gds")
parser.add_argument("eco_gds")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                     "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()
start = time.time()

# LAYER MAP
for path in (args.layers, args.frozen_gds, args.eco_gds):
    if not os.path.isfile(path):
        sys.exit(f"XOR FAIL {path} does not exist")
with open(args.layers) as handle:
    properties = re.findall(r"<properties>(.*?)</properties>", handle.read(), re.S)
names = {}
for entry in properties:
    name = re.search(r"<name>([^<]*)</name>", entry)
    source = re.search(r"<source>(\d+)/(\d+)", entry)
    if name and source:
        names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
front_end = {key: name for key, name in names.items() if name.split(".")[0] in FRONT_END}
missing_names = [name for name in FRONT_END if not any(value.startswith(name + ".") for value in front_end.values())]
if missing_names:
    sys.exit(f"XOR FAIL {args.layers} has no layer named {', '.join(missing_names)}")

# LAYOUTS
layouts = []
for path in (args.frozen_gds, args.eco_gds):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
frozen, eco = layouts
if frozen.top_cell().name != eco.top_cell().name:
    sys.exit(f"XOR FAIL top cells differ: {frozen.top_cell().name} and {eco.top_cell().name}")
if abs(frozen.dbu - eco.dbu) > 1e-9:
    sys.exit(f"XOR FAIL database units differ: {frozen.dbu} and {eco.dbu}")
print(f"read both files in {time.time() - start:.0f} s")

failures = []
present = {}
for label, layout in (("frozen", frozen), ("eco", eco)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if layout.top_cell().bbox(index).empty():
            continue
        if key not in names:
            failures.append(f"{key[0]}/{key[1]} in the {label} file is not in the kit's layer map")
        elif key in front_end:
            present.setdefault(key, {})[label] = index
for name in REQUIRED:
    key = next(key for key, value in front_end.items() if value == name)
    for label in ("frozen", "eco"):
        if label not in present.get(key, {}):
            failures.append(f"{name} ({key[0]}/{key[1]}) is missing from the {label} file")

# XOR
# One pass over 500 um tiles reads every layer of a tile at once. A layer missing from one file
# is compared against nothing, so all its shapes count.
tiles = db.TilingProcessor()
tiles.dbu = frozen.dbu
tiles.threads = args.threads
tiles.tile_size(500.0, 500.0)
empty = {"frozen": frozen.layer(), "eco": eco.layer()}
outputs = {}
for key in sorted(present):
    label = f"l{key[0]}_{key[1]}"
    for side, layout in (("frozen", frozen), ("eco", eco)):
        index = present[key].get(side, empty[side])
        tiles.input(f"{side}_{label}", layout, layout.top_cell().cell_index(), index)
    outputs[key] = db.Region()
    tiles.output(label, outputs[key])
    tiles.queue(f"_output({label}, (frozen_{label} ^ eco_{label}) & _tile)")
tiles.execute("front-end XOR")

print(f"{'layer':<22} {'gds':<8} {'differences':>12}")
for key in sorted(present):
    differences = outputs[key].merged().count()
    sides = "" if len(present[key]) == 2 else f"  (only in the {next(iter(present[key]))} file)"
    print(f"{front_end[key]:<22} {f'{key[0]}/{key[1]}':<8} {differences:>12}{sides}")
    if differences:
        box = outputs[key].bbox()
        failures.append(f"{front_end[key]} differs in {differences} places, within"
                        f" ({box.left * frozen.dbu:.2f}, {box.bottom * frozen.dbu:.2f}) to"
                        f" ({box.right * frozen.dbu:.2f}, {box.top * frozen.dbu:.2f}) um")
absent = sorted({name.split(".")[0] for key, name in front_end.items()} -
                {front_end[key].split(".")[0] for key in present})
print(f"in neither file: {', '.join(absent)}")

for failure in failures:
    print(f"XOR FAIL {failure}")
verdict = "FAIL" if failures else "PASS"
print(f"XOR {verdict} {len(present)} front-end layers compared in {time.time() - start:.0f} s")
sys.exit(1 if failures else 0)
