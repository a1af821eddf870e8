#!/usr/bin/env python3
# Run as: openroad -python -exit flow/check_floorplan.py PLACED.odb flow/config.mk [global]
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import CENTRE_CORRIDOR, CHANNEL, CORE_INSET, PADS, UTILIZATION  # noqa: E402

LEVELS = ("u_lvl0_b", "u_lvl1_b")
TOP_SIGNAL_LAYER = "Metal5"
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def um(value):
    return value / 1000.0


def box(inst):
    b = inst.getBBox()
    return um(b.xMin()), um(b.yMin()), um(b.xMax()), um(b.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]



def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def find_macro(block, prefix):
    found = [i for i in block.getInsts() if i.getMaster().isBlock() and re.search(prefix + r"\W", i.getName())]
    check(len(found) == 1, "macro %s matches %d instances" % (prefix, len(found)))
    return found[0] if found else None


def net_of(block, inst_name, pin):
    inst = block.findInst(inst_name)
    if inst is None:
        failures.append("instance %s is missing" % inst_name)
        return None
    return inst.findITerm(pin).getNet()


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def loads(net):
    """Load pins of a net, seen through the buffers that repair adds."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if is_buffer(iterm.getInst()):
            found += loads(iterm.getInst().findITerm("X").getNet())
        else:
            found.append(iterm)
    return found


def source(net):
    """The net before any buffers that repair added."""
    while net is not None and net.getFirstOutput() is not None and is_buffer(net.getFirstOutput().getInst()):
        net = net.getFirstOutput().getInst().findITerm("A").getNet()
    return net


def main():
    odb_path, config_path = sys.argv[1], sys.argv[2]
    # Global placement stops with some overlap left, so a few cells may still sit on a keep-out.
    legalized = sys.argv[3:] != ["global"]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    die = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
    core = block.getCoreArea()
    core = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))

    # DIE AND CORE
    for side, inset in zip(("west", "south", "east", "north"),
                           (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])):
        check(abs(inset - CORE_INSET) < 2.0, "core lies %.1f um inside the die's %s edge" % (inset, side))

    # UTILIZATION
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.isCore() and not master.isFiller():
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    print("utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" % (
        100 * utilization, cell_area, macro_area, core_area))
    check(abs(utilization - UTILIZATION) <= 0.05, "utilization %.1f%% is not within 5 points of %.0f%%" % (
        100 * utilization, 100 * UTILIZATION))

    # MACROS
    banks = {}
    for level in LEVELS:
        for b in range(4):
            banks[level, b] = find_macro(block, "%s%d" % (level, b))
    bin_macro = find_macro(block, "u_bin")
    mask_macro = find_macro(block, "u_mask")
    macros = [m for m in list(banks.values()) + [bin_macro, mask_macro] if m is not None]
    for m in macros:
        b = box(m)
        check(core[0] <= b[0] and core[1] <= b[1] and b[2] <= core[2] and b[3] <= core[3],
              "%s lies outside the core" % m.getName())
        check(m.getPlacementStatus() in ("LOCKED", "FIRM"), "%s is not fixed" % m.getName())
        origin = m.getBBox()
        check(origin.xMin() % 5 == 0 and origin.yMin() % 5 == 0, "%s is off the manufacturing grid" % m.getName())
        for other in macros:
            if other is not m:
                check(not overlaps(b, box(other)), "%s overlaps %s" % (m.getName(), other.getName()))
    if len(macros) == 10:
        for b in range(4):
            upper = banks["u_lvl0_b", b]
            lower = banks["u_lvl1_b", b]
            check(upper.getOrient() == "R0", "%s is %s, not R0" % (upper.getName(), upper.getOrient()))
            check(lower.getOrient() == "MX", "%s is %s, not MX" % (lower.getName(), lower.getOrient()))
            check(abs(box(upper)[3] - core[3]) < 1.0, "%s is not flush with the core's north edge" % upper.getName())
            channel = box(upper)[1] - box(lower)[3]
            check(abs(channel - CHANNEL) <= 15.0, "channel under %s is %.1f um" % (upper.getName(), channel))
        corridor = box(banks["u_lvl0_b", 2])[0] - box(banks["u_lvl0_b", 1])[2]
        check(abs(corridor - CENTRE_CORRIDOR) <= 10.0, "centre corridor is %.1f um" % corridor)
        middle = (die[0] + die[2]) / 2
        check(box(banks["u_lvl0_b", 1])[2] < middle < box(banks["u_lvl0_b", 2])[0],
              "centre corridor does not hold the die's centre line")
        level1_bottom = min(box(banks["u_lvl1_b", b])[1] for b in range(4))
        for m, west in ((bin_macro, True), (mask_macro, False)):
            b = box(m)
            check(m.getOrient() == "R0", "%s is %s, not R0" % (m.getName(), m.getOrient()))
            check(b[3] <= level1_bottom, "%s is not below level 1" % m.getName())
            check(((b[0] + b[2]) / 2 < middle) == west, "%s is on the wrong half" % m.getName())

    # KEEP-OUTS
    soft = [b for b in block.getBlockages() if b.isSoft()]
    hard = [b for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() in (0.0, 100.0)]
    check(len(soft) >= 6, "%d soft corridor blockages, expected 6" % len(soft))
    check(len(hard) >= 6, "%d hard gap blockages, expected 6" % len(hard))
    soft_boxes = [(um(b.getBBox().xMin()), um(b.getBBox().yMin()), um(b.getBBox().xMax()), um(b.getBBox().yMax()))
                  for b in soft]
    hard_boxes = [(um(b.getBBox().xMin()), um(b.getBBox().yMin()), um(b.getBBox().xMax()), um(b.getBBox().yMax()))
                  for b in hard]
    in_corridors = []
    in_gaps = []
    on_macros = []
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.isFiller() or not inst.isPlaced():
            continue
        cells += 1
        b = box(inst)
        b = ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) * 2
        if any(overlaps(b, h) for h in hard_boxes):
            in_gaps.append(inst.getName())
        if any(overlaps(b, box(m)) for m in macros):
            on_macros.append(inst.getName())
        repeater = re.match(r"sg13g2_(buf_|inv_|tiehi|tielo)", master.getName())
        if any(overlaps(b, s) for s in soft_boxes) and not repeater:
            in_corridors.append(inst.getName())
    # Legalization may push a few cells into the soft corridors, never into hard keep-outs.
    hard_allowed = 0 if legalized else cells // 100
    soft_allowed = cells // 1000 if legalized else cells // 100
    for found, what, allowed in ((in_gaps, "lie in macro gaps", hard_allowed),
                                 (on_macros, "overlap macros", hard_allowed),
                                 (in_corridors, "other than repeaters lie in the corridors", soft_allowed)):
        print("%d cells %s" % (len(found), what))
        check(len(found) <= allowed, "%d cells %s: %s" % (len(found), what, " ".join(found[:5])))

    # PADS
    middle = (die[0] + die[2]) / 2
    for edge, pads in PADS.items():
        along = []
        for name, master in pads:
            inst = block.findInst(name)
            if inst is None:
                failures.append("pad %s is missing" % name)
                continue
            check(inst.getMaster().getName() == master, "%s is %s, not %s" % (name, inst.getMaster().getName(), master))
            b = box(inst)
            sides = {"south": b[3] <= core[1], "north": b[1] >= core[3], "west": b[2] <= core[0], "east": b[0] >= core[2]}
            check(sides[edge], "%s is not on the %s edge" % (name, edge))
            along.append((b[0] + b[2]) / 2 if edge in ("south", "north") else (b[1] + b[3]) / 2)
        check(along == sorted(along), "%s pads are out of the table's order" % edge)
    clk_pad = block.findInst("u_pad_clk")
    if clk_pad is not None:
        b = box(clk_pad)
        check(abs((b[0] + b[2]) / 2 - middle) < 1.0, "clk pad is off the die's centre line")
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pads = [i.getInst() for i in net.getITerms() if i.getInst().getMaster().getName().startswith("sg13g2_IOPad")]
        check(len(pads) == 1, "port %s does not reach exactly one pad" % bterm.getName())
        check(bterm.getFirstPinPlacementStatus() != "NONE", "port %s has no pin" % bterm.getName())

    # NAMES
    # Verilog gives cells and nets one name space, so a netlist with a cell and a net of one name
    # cannot be read back.
    clashes = sorted(set(i.getName() for i in block.getInsts()) & set(n.getName() for n in block.getNets()))
    check(not clashes, "%d cells share their name with a net: %s" % (len(clashes), " ".join(clashes[:5])))

    # SCAN CHAINS
    scan_en = net_of(block, "u_pad_scan_en", "p2c")
    test_mode = net_of(block, "u_pad_test_mode", "p2c")
    # Spare scan flops stay out of the chains until an ECO uses them.
    flops = [i for i in block.getInsts() if i.findITerm("SCD") is not None and not i.getName().startswith("spare_")]
    raster_clk = net_of(block, "u_pad_raster_clk", "c2p")
    divider = None
    net = raster_clk
    while net is not None and net.getFirstOutput() is not None:
        # through the buffers and inverters between the divider and its pad
        driver = net.getFirstOutput().getInst()
        if driver.findITerm("SCD") is not None:
            divider = driver
            break
        net = driver.findITerm("A").getNet() if driver.findITerm("A") is not None else None
    lengths = []
    chained = set()
    for i in range(8):
        net = net_of(block, "u_pad_link_d_%d" % i, "p2c")
        chain = []
        while net is not None:
            step = [t for t in loads(net)
                    if (t.getMTerm().getName() == "SCD" or t.getInst().getMaster().getName().startswith("sg13g2_dllrq"))
                    and t.getMTerm().getName() in ("SCD", "D") and t.getInst() not in chain]
            if not step:
                break
            inst = step[0].getInst()
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        flops_in_chain = [f for f in chain if f.findITerm("SCD") is not None]
        chained.update(f.getName() for f in flops_in_chain)
        lengths.append(len(flops_in_chain))
        muxes = [t.getInst() for t in (loads(net) if net else []) if t.getMTerm().getName() == "A1"
                 and t.getInst().findITerm("S") is not None]
        ends = [m for m in muxes if source(m.findITerm("S").getNet()) == test_mode and any(
            t.getInst().getName() == "u_pad_raster_d_%d" % i for t in loads(m.findITerm("X").getNet()))]
        check(len(ends) == 1, "chain %d does not end on raster_d[%d] through a test_mode mux" % (i, i))
        if flops_in_chain:
            last = flops_in_chain[-1].getName().replace("\\", "")
            check(not re.search(r"sync\w*\[0\]", last), "chain %d ends on a synchronizer's first stage" % i)
        for f in flops_in_chain:
            check(source(f.findITerm("SCE").getNet()) == scan_en, "%s has its scan enable off scan_en" % f.getName())
    print("scan chains: %s flops, %d lockup latches" % (lengths, sum(
        1 for i in block.getInsts() if i.getName().startswith("scan_lockup_") and i.getMaster().getName().startswith("sg13g2_dllrq"))))
    check(lengths and max(lengths) - min(lengths) <= 1, "chains %s are not balanced within one flop" % lengths)
    check(len(chained) == len(flops), "%d of %d scan flops are in no chain" % (len(flops) - len(chained), len(flops)))
    check(divider is not None and divider.findITerm("Q").getNet() is not None and not [
        t for t in loads(divider.findITerm("Q").getNet()) if t.getMTerm().getName() == "SCD"],
        "the raster divider does not end its chain")

    # ROUTING LAYERS
    values = settings(config_path)
    layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    top = values.get("MAX_ROUTING_LAYER")
    check(top in layers and layers.index(top) <= layers.index(TOP_SIGNAL_LAYER),
          "MAX_ROUTING_LAYER %s lies above %s" % (top, TOP_SIGNAL_LAYER))
    check(values.get("MIN_ROUTING_LAYER") in layers[:layers.index(TOP_SIGNAL_LAYER) + 1],
          "MIN_ROUTING_LAYER %s is not a signal layer" % values.get("MIN_ROUTING_LAYER"))
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layers.index(layer.getName()) > layers.index(TOP_SIGNAL_LAYER):
                failures.append("net %s is routed on %s" % (net.getName(), layer.getName()))
                break

    for failure in failures[:40]:
        print("FAIL", failure)
    if len(failures) > 40:
        print("FAIL ... and %d more" % (len(failures) - 40))
    print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
