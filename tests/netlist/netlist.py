#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_COUNT = 8
STAGE_PINS = {"SCD"}
LOCKUP_CELLS = {"sg13g2_dllrq_1"}
PASS_CELLS = re.compile(r"sg13g2_buf_\d+$|sg13g2_dlygate\w+$|assign$")
INVERT_CELLS = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}

# The clock gates keep the kit's own models. They sit in the clock tree, which the benches run
# without delay, and their enables come from flops that already have one.
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    instances = []
    for statement in split_statements(body):
        words = statement.split(None, 2)
        if words and words[0] == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            instances.append(Instance("assign", f"assign_{len(instances)}",
                                      {"A": normalise(source), "X": normalise(target)}))
            continue
        if len(words) < 3 or words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        cell = words[0]
        name, rest = take_identifier(statement[len(cell):].lstrip())
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", rest):
            pins[pin] = normalise(net)
        instances.append(Instance(cell, name, pins))
    return instances


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return statements


def take_identifier(text):
    if text.startswith("\\"):
        end = re.search(r"\s", text).start()
        return text[1:end], text[end:]
    match = re.match(r"[\w$\[\]]+", text)
    return match.group(0), text[match.end():]


def normalise(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


class Netlist:
    def __init__(self, path):
        self.instances = read_netlist(path)
        self.by_name = {instance.name: instance for instance in self.instances}
        self.loads = defaultdict(list)
        for instance in self.instances:
            for pin, net in instance.pins.items():
                if pin not in OUTPUT_PINS and net:
                    self.loads[net].append((instance, pin))

        self.drivers = {}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = instance

    def clock_inverted(self, instance):
        """Whether a flop's clock passes an odd number of inverters from the cell that makes its branch."""
        net = instance.pins.get("CLK", "")
        inverted = 0
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                break
            if PASS_CELLS.match(driver.cell):
                net = driver.pins.get("A", "")
            elif INVERT_CELLS.match(driver.cell):
                inverted = 1 - inverted
                net = driver.pins.get("A", "")
            else:
                break
        return inverted

    def pin_net(self, name, pin):
        return self.by_name[name].pins.get(pin, "")

    def reach(self, net):
        """Loads reached from a net through buffers and inverters, with their inversion."""
        found = []
        visited = set()
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in self.loads.get(current, []):
                if PASS_CELLS.match(instance.cell) and pin == "A":
                    pending.append((instance.pins.get("X", ""), inverted))
                elif INVERT_CELLS.match(instance.cell) and pin == "A":
                    pending.append((instance.pins.get("Y", ""), 1 - inverted))
                else:
                    found.append((instance, pin, inverted))
        return found


# SCAN CHAINS
# A scan flop is one whose SCE hangs on the scan_en pad, through the buffers that repair adds.
def trace_chains(netlist):
    flops = {instance.name for instance, pin, inverted in netlist.reach(netlist.pin_net("u_pad_scan_en", "p2c"))
             if pin == "SCE" and "SCD" in instance.pins and not inverted}
    chains = []
    problems = []
    for index in range(CHAIN_COUNT):
        chain = {"flops": [], "lockups": [], "inverted": 0, "complete": False, "half_steps": 0}
        seen = set()
        # A falling-edge flop that follows a rising-edge one with no lockup latch between takes
        # the bit half a cycle later, in the same shift cycle, so it adds no shift stage.
        previous_falling = None
        net = netlist.pin_net(f"u_pad_link_d_{index}", "p2c")
        while True:
            loads = netlist.reach(net)
            stages = [(instance, pin, inverted) for instance, pin, inverted in loads
                      if (pin in STAGE_PINS and instance.name in flops)
                      or (pin == "D" and instance.cell in LOCKUP_CELLS)]
            if len(stages) > 1:
                names = ", ".join(instance.name for instance, _, _ in stages[:4])
                problems.append(f"chain {index} forks after {len(chain['flops'])} flops: {names}")
                break
            if stages:
                instance, pin, inverted = stages[0]
                chain["inverted"] ^= inverted
                if instance.cell in LOCKUP_CELLS:
                    chain["lockups"].append(instance.name)
                    previous_falling = None
                elif instance.name in seen:
                    problems.append(f"chain {index} loops at {instance.name}")
                    break
                else:
                    seen.add(instance.name)
                    chain["flops"].append(instance.name)
                    falling = netlist.clock_inverted(instance)
                    if previous_falling == 0 and falling == 1:
                        chain["half_steps"] += 1
                    previous_falling = falling
                net = instance.pins.get("Q", "")
                continue

            # The chain ends at the test output mux in front of raster_d[index].
            for instance, pin, inverted in loads:
                if instance.cell.startswith("sg13g2_mux2_") and pin == "A1":
                    exits = netlist.reach(instance.pins.get("X", ""))
                    if any(load.name == f"u_pad_raster_d_{index}" and load_pin == "c2p"
                           for load, load_pin, _ in exits):
                        chain["complete"] = True
                        chain["inverted"] ^= inverted
            if not chain["complete"]:
                problems.append(f"chain {index} stops after {len(chain['flops'])} flops, "
                                f"net {net} reaches no scan input and not raster_d[{index}]")
            break
        chains.append(chain)

    on_chain = defaultdict(int)
    for chain in chains:
        for name in chain["flops"]:
            on_chain[name] += 1
    missing = sorted(flops - set(on_chain))
    doubled = sorted(name for name, count in on_chain.items() if count > 1)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if doubled:
        problems.append(f"{len(doubled)} scan flops on two chains, first {doubled[0]}")
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chains not balanced within one flop: {lengths}")
    return chains, len(flops), problems


def write_chains(chains, flop_count, problems, out):
    out.mkdir(parents=True, exist_ok=True)
    lengths = [len(chain["flops"]) - chain["half_steps"] if chain["complete"] else -1 for chain in chains]
    with open(out / "chains.svh", "w") as header:
        header.write("// Generated by tests/netlist/netlist.py chains from the netlist under test.\n")
        header.write("function automatic int traced_length(int chain);\n  case (chain)\n")
        for index, length in enumerate(lengths):
            header.write(f"    {index}: return {length};\n")
        header.write("    default: return -1;\n  endcase\nendfunction\n\n")
        header.write("function automatic logic traced_invert(int chain);\n  case (chain)\n")
        for index, chain in enumerate(chains):
            header.write(f"    {index}: return 1'b{chain['inverted']};\n")
        header.write("    default: return 1'b0;\n  endcase\nendfunction\n")
    with open(out / "chains.txt", "w") as listing:
        for index, chain in enumerate(chains):
            listing.write(f"chain {index}: {len(chain['flops'])} flops, {chain['half_steps']} half steps, {len(chain['lockups'])} lockups, "
                          f"{'complete' if chain['complete'] else 'broken'}, inverted {chain['inverted']}\n")
            for name in chain["flops"]:
                listing.write(f"  {name}\n")

    for index, chain in enumerate(chains):
        print(f"TRACE chain {index}: {len(chain['flops'])} flops, {len(chain['lockups'])} lockups, "
              f"{'complete' if chain['complete'] else 'broken'}")
    for problem in problems:
        print(f"TRACE problem: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"CHECK {verdict} scan_trace flops={flop_count} chained={sum(len(c['flops']) for c in chains)} "
          f"lockups={sum(len(c['lockups']) for c in chains)}")
    return not problems


# SIMULATION COPY
# The stitching names some lockup cells like their output nets, which Verilog forbids in one
# scope. Such cells get a suffix in the copy that the benches read.
def prepare(path, out):
    text = Path(path).read_text()
    declared = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?([\w$]+)\s*;", text, flags=re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) in declared:
            renamed += 1
            return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"
        return match.group(0)

    text = re.sub(r"^(\s*\w+\s+)([\w$]+)(\s*\()", rename, text, flags=re.M)
    Path(out).write_text(text)
    print(f"PREPARE {renamed} cells renamed apart from their nets")
    return True


# The kit's cell file without the cells that cells.v models with a delay.
def kit_without(kit_cells, models, out):
    own = set(re.findall(r"^module\s+(\w+)", Path(models).read_text(), flags=re.M))
    text = Path(kit_cells).read_text()
    kept = re.sub(r"^module\s+(\w+)\b.*?\bendmodule\b",
                  lambda match: "" if match.group(1) in own else match.group(0), text, flags=re.S | re.M)
    Path(out).write_text(kept)
    return True


# CELL MODELS
def check_models(netlist, models, kit_cells):
    kit_text = Path(kit_cells).read_text()
    stateful = set()
    for module, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", kit_text, flags=re.S | re.M):
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", body):
            stateful.add(module)
    own = set(re.findall(r"^module\s+(\w+)", Path(models).read_text(), flags=re.M))
    used = {instance.cell for instance in netlist.instances}
    uncovered = sorted((used & stateful) - own - CLOCK_GATES)
    for cell in uncovered:
        print(f"MODEL missing delayed model for {cell}")
    print(f"CHECK {'FAIL' if uncovered else 'PASS'} cell_models stateful={len(used & stateful)} "
          f"uncovered={len(uncovered)}")
    return not uncovered


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    chains = sub.add_parser("chains")
    chains.add_argument("netlist")
    chains.add_argument("out", type=Path)
    models = sub.add_parser("models")
    models.add_argument("netlist")
    models.add_argument("models")
    models.add_argument("kit_cells")
    copy = sub.add_parser("prepare")
    copy.add_argument("netlist")
    copy.add_argument("out")
    kit = sub.add_parser("kit")
    kit.add_argument("kit_cells")
    kit.add_argument("models")
    kit.add_argument("out")
    arguments = parser.parse_args()

    if arguments.command == "prepare":
        sys.exit(0 if prepare(arguments.netlist, arguments.out) else 1)
    if arguments.command == "kit":
        sys.exit(0 if kit_without(arguments.kit_cells, arguments.models, arguments.out) else 1)
    netlist = Netlist(arguments.netlist)
    if arguments.command == "chains":
        ok = write_chains(*trace_chains(netlist), arguments.out)
    else:
        ok = check_models(netlist, arguments.models, arguments.kit_cells)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
