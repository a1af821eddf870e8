#!/usr/bin/env python3
# Under openroad -python: power_table.py units DB.odb OUT.tsv gives each instance its unit.
# Under Python 3: power_table.py table UNITS.tsv NAME=SIGNOFF_DIR... prints power by unit and kind.
import collections
import json
import re
import sys

UNIT_NAMES = {
    "u_link_rx": "link receiver",
    "u_sort_unit": "sort unit",
    "u_mask_unit": "mask unit",
    "u_blender": "blender",
    "u_bank_if": "bank interface",
    "u_writeback": "writeback",
    "u_spi_regs": "SPI registers",
    "u_mbist": "BIST",
    "u_clock_reset": "clocks and resets",
}
KINDS = ["clock buffers", "clock gates", "flops", "logic", "SRAMs", "pads"]


def own_unit(name, master):
    if master.startswith("sg13g2_IOPad") or master.startswith("bondpad"):
        return "pads"
    if name.startswith("spare_"):
        return "spares"
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        module = re.sub(r"\[.*", "", parts[1])
        if module in UNIT_NAMES:
            return UNIT_NAMES[module]
        if re.match(r"u_(bin|mask|lvl[01]_b[0-3])$", module):
            return "SRAMs and wrappers"
        return "core, other"
    return None


def dump_units(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    units = {}
    pending = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.isEndCap():
            units[inst.getName()] = "fill, taps and decap"
            continue
        unit = own_unit(inst.getName(), master.getName())
        if unit is None and master.isPad():
            unit = "pads"
        if unit is None and "decap" in master.getName():
            unit = "fill, taps and decap"
        if unit is None and "antenna" in master.getName():
            unit = "fill, taps and decap"
        if unit is not None:
            units[inst.getName()] = unit
        else:
            pending.append(inst)

    # A cell with no unit of its own belongs to the units of the registers, gates and macros that
    # it drives, found through the cells between them.
    reach = {}

    def downstream(inst):
        name = inst.getName()
        if name in units:
            return frozenset([units[name]])
        if name in reach:
            return reach[name]
        reach[name] = frozenset()
        found = set()
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal():
                continue
            net = iterm.getNet()
            if net is None:
                continue
            for sink in net.getITerms():
                if sink.isInputSignal() and sink.getInst() is not inst:
                    found |= downstream(sink.getInst())
            if net.getBTerms():
                found.add("pads")
        reach[name] = frozenset(found)
        return reach[name]

    sys.setrecursionlimit(100000)
    for inst in pending:
        found = downstream(inst)
        if len(found) == 1:
            units[inst.getName()] = next(iter(found))
        elif found:
            units[inst.getName()] = "shared"
        else:
            units[inst.getName()] = "unloaded"
    # The tree builder's dummy loads drive nothing: they go with the other loads of their net.
    for inst in pending:
        if units[inst.getName()] != "unloaded":
            continue
        found = set()
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                for sink in iterm.getNet().getITerms():
                    if sink.isInputSignal() and sink.getInst() is not inst:
                        found |= downstream(sink.getInst())
        if len(found) == 1:
            units[inst.getName()] = next(iter(found))
        elif found:
            units[inst.getName()] = "shared"
    with open(out_path, "w") as out:
        for name in sorted(units):
            out.write("%s\t%s\n" % (name.replace("\\", ""), units[name]))
    print("power_table: %d instances, %d by name, %d by their loads" % (len(units), len(units) - len(pending), len(pending)))


def read_groups(path):
    groups = collections.defaultdict(set)
    with open(path) as log:
        for line in log:
            if line.startswith("GROUP "):
                _, group, name = line.split(None, 2)
                groups[group].add(name.strip())
    if not groups["sequential"] or not groups["clock"]:
        sys.exit("power_table: %s has no GROUP lines" % path)
    return groups


def kind_of(name, master, groups):
    if master.startswith("sg13g2_IOPad") or master.startswith("bondpad"):
        return "pads"
    if master.startswith("RM_"):
        return "SRAMs"
    if "lgcp" in master:
        return "clock gates"
    if name in groups["clock"]:
        return "clock buffers"
    if name in groups["sequential"]:
        return "flops"
    return "logic"


def read_window(units, directory):
    groups = read_groups(directory + "/power/clocks.log")
    report = json.load(open(directory + "/report.json"))
    figures = report["figures"]
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    with open(directory + "/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("power_table: unexpected header in %s" % directory)
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("power_table: %s/power/instances.tsv line %d unparsed" % (directory, number))
            name, master, total = fields[0], fields[1], float(fields[-1])
            if name not in units:
                sys.exit("power_table: %s is not in the unit table" % name)
            by_unit[units[name]][kind_of(name, master, groups)] += total * 1000.0
    return by_unit, figures


def print_table(title, by_unit, figures):
    total = sum(sum(kinds.values()) for kinds in by_unit.values())
    pads = sum(kinds["pads"] for kinds in by_unit.values())
    print(title)
    print()
    print("signoff: power_mw %.2f, pad_power_mw %.2f, core %.2f, clock_power_mw %.2f, sequential_power_mw %.2f"
          % (figures["power_mw"], figures["pad_power_mw"], figures["power_mw"] - figures["pad_power_mw"],
             figures["clock_power_mw"], figures["sequential_power_mw"]))
    print("instances: total %.2f mW, pads %.2f mW, core %.2f mW" % (total, pads, total - pads))
    print()
    widths = [24] + [14] * (len(KINDS) + 1)
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(["Unit"] + KINDS + ["Total (mW)"], widths)))
    print(rule)
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    for unit in order:
        kinds = by_unit[unit]
        cells = ["%.2f" % kinds[kind] for kind in KINDS] + ["%.2f" % sum(kinds.values())]
        print(" ".join(text.ljust(width) for text, width in zip([unit] + cells, widths)))
    sums = ["%.2f" % sum(by_unit[unit][kind] for unit in by_unit) for kind in KINDS] + ["%.2f" % total]
    print(" ".join(text.ljust(width) for text, width in zip(["Total"] + sums, widths)))
    print(rule)
    print()
    # The instance table must add up to the run's own total.
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit("power_table: instances add up to %.2f mW, signoff gives %.2f" % (total, figures["power_mw"]))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "units":
        dump_units(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) >= 4 and sys.argv[1] == "table":
        units = {}
        with open(sys.argv[2]) as table:
            for line in table:
                name, unit = line.rstrip("\n").split("\t")
                units[name] = unit
        for argument in sys.argv[3:]:
            title, directory = argument.split("=", 1)
            by_unit, figures = read_window(units, directory)
            print_table(title, by_unit, figures)
        return
    sys.exit("usage: power_table.py units DB.odb OUT.tsv | table UNITS.tsv NAME=SIGNOFF_DIR...")


if __name__ == "__main__":
    main()
