import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SUPPLY_USES = ("POWER", "GROUND")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
            "GROUPS", "FILLS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "SLOTS")


class DefError(Exception):
    pass


def fail(message):
    print("detours: error: %s" % message, file=sys.stderr)
    sys.exit(1)


def number(token, line):
    try:
        return int(token)
    except ValueError:
        raise DefError("line %d: %r is not a coordinate" % (line, token))


def place(x, y, width, height, orient):
    # Cell frame to die, with the placed point at the lower left of the turned outline.
    return {"N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def turn(x, y, orient):
    # Pin shapes turn about the pin's own placed point.
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


# LEF MACROS
def read_lef(path, macros):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    bus = ("[", "]")
    macro = pin = None
    skip = False
    shapes = []
    pending = []
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if pending:
            pending += words
            if pending[-1] == ";":
                shapes.append(pending)
                pending = []
            continue
        key = words[0]
        if skip:
            if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                skip = False
            continue
        if key == "PROPERTYDEFINITIONS":
            skip = True
        elif key == "BUSBITCHARS":
            bus = (words[1][1], words[1][2])
        elif key == "MACRO":
            macro = {"size": None, "origin": (0.0, 0.0), "block": False, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "CLASS" and pin is None:
            macro["block"] = words[1] == "BLOCK"
        elif key == "PIN":
            pin_word = words[1]
            pin = words[1].replace(bus[0], "[").replace(bus[1], "]")
            shapes = []
        elif key in ("RECT", "POLYGON") and pin is not None:
            if words[-1] == ";":
                shapes.append(words)
            else:
                pending = words
        elif key == "END" and pin is not None and words[1:] == [pin_word]:
            points = []
            for shape in shapes:
                values = [float(v) for v in shape[1:-1] if v not in ("MASK", "ITERATE") and not v.startswith("DO")]
                if shape[1] == "MASK":
                    values = values[1:]
                points += list(zip(values[0::2], values[1::2]))
            if not points:
                fail("%s:%d pin %s has no port shape" % (path, line_number, pin))
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            macro["pins"][pin] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            pin = None
        elif key == "END" and len(words) == 2 and words[1] in macros:
            macro = None


# DEF STATEMENTS
def statements(path):
    try:
        source = open(path)
    except OSError as error:
        fail(error)
    current = []
    start = 0
    with source:
        for line_number, line in enumerate(source, 1):
            for token in TOKEN.findall(line):
                if not current:
                    start = line_number
                    if token == "END":
                        current = ["END"]
                        continue
                if current == ["END"]:
                    yield start, ["END", token]
                    current = []
                    continue
                current.append(token)
                if token == ";":
                    yield start, current
                    current = []
    if current:
        raise DefError("line %d: statement %s ... has no closing ';'" % (start, " ".join(current[:3])))


def read_component(words, line, components):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTS:
                raise DefError("line %d: bad placement of %s" % (line, words[1]))
            components[words[1]] = (words[2], number(words[index + 2], line), number(words[index + 3], line),
                                    words[index + 5])
            return
    components[words[1]] = (words[2], None, None, None)


def read_pin(words, line, pins):
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            at = words.index("(", index)
            if words[at + 3] != ")" or words[at + 4] != "(" or words[at + 7] != ")":
                raise DefError("line %d: bad port shape on pin %s" % (line, words[1]))
            values = [number(words[at + k], line) for k in (1, 2, 5, 6)]
            shapes.append(((values[0] + values[2]) / 2, (values[1] + values[3]) / 2))
            index = at + 8
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise DefError("line %d: bad placement of pin %s" % (line, words[1]))
            x, y = number(words[index + 2], line), number(words[index + 3], line)
            orient = words[index + 5]
            if orient not in ORIENTS:
                raise DefError("line %d: bad placement of pin %s" % (line, words[1]))
            for dx, dy in shapes or [(0, 0)]:
                tx, ty = turn(dx, dy, orient)
                ports.append((x + tx, y + ty))
            shapes = []
            index += 6
            continue
        index += 1
    pins[words[1]] = ports


# NET WIRING
class Net:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.segments = []
        self.routed = False
        self.length = 0


def read_wiring(words, index, line, net):
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return index
        if layer is None:
            if not re.match(r"[A-Za-z_]", word):
                raise DefError("line %d: net %s has %r where a layer belongs" % (line, net.name, word))
            layer = word
            index += 1
            continue
        if word == "NEW":
            layer = None
            last = None
            index += 1
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise DefError("line %d: bad RECT in net %s" % (line, net.name))
            index += 7
        elif word in ("(", "VIRTUAL"):
            virtual = word == "VIRTUAL"
            if virtual:
                index += 1
            if words[index] != "(":
                raise DefError("line %d: bad point in net %s" % (line, net.name))
            close = index + 3 if words[index + 3] == ")" else index + 4
            if words[close] != ")":
                raise DefError("line %d: point in net %s is not closed" % (line, net.name))
            x, y = words[index + 1], words[index + 2]
            if last is None and "*" in (x, y):
                raise DefError("line %d: net %s starts a path with '*'" % (line, net.name))
            x = last[0] if x == "*" else number(x, line)
            y = last[1] if y == "*" else number(y, line)
            if last is not None and not virtual and (x, y) != last:
                if x != last[0] and y != last[1]:
                    raise DefError("line %d: net %s has a diagonal wire" % (line, net.name))
                net.segments.append((last[0], last[1], x, y))
                net.length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        elif re.match(r"[A-Za-z_]", word) and last is not None:
            index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTS else 1
        else:
            raise DefError("line %d: unexpected %r in the wiring of net %s" % (line, word, net.name))
    return index


def read_net(words, line):
    net = Net(words[1])
    index = 2
    while words[index] == "(":
        close = words.index(")", index)
        net.pins.append((words[index + 1], words[index + 2]))
        index = close + 1
    while words[index] != ";":
        if words[index] != "+":
            raise DefError("line %d: unexpected %r in net %s" % (line, words[index], net.name))
        keyword = words[index + 1]
        index += 2
        if keyword in ROUTE_STARTS:
            net.routed = True
            index = read_wiring(words, index, line, net)
            continue
        if keyword == "SUBNET":
            raise DefError("line %d: net %s has a SUBNET, which is not read" % (line, net.name))
        if keyword == "USE":
            net.use = words[index]
        while words[index] not in ("+", ";"):
            index += 1
    return net


def read_def(path, macros):
    dbu = None
    components = {}
    pins = {}
    nets = []
    section = None
    closed = set()
    for line, words in statements(path):
        if words[0] == "END":
            if words[1] == section:
                closed.add(section)
                section = None
            elif words[1] != "DESIGN":
                raise DefError("line %d: END %s outside its section" % (line, words[1]))
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = number(words[3], line)
            elif words[0] in SECTIONS:
                section = words[0]
            continue
        if words[0] != "-" or section not in ("COMPONENTS", "PINS", "NETS"):
            continue
        if dbu is None:
            raise DefError("no UNITS DISTANCE MICRONS statement ahead of %s" % section)
        words = [word.replace("\\", "") for word in words]
        try:
            if section == "COMPONENTS":
                read_component(words, line, components)
            elif section == "PINS":
                read_pin(words, line, pins)
            else:
                nets.append(read_net(words, line))
        except (ValueError, IndexError):
            raise DefError("line %d: cannot read %s entry %s" % (line, section, words[1]))
    if section is not None:
        raise DefError("section %s is not closed" % section)
    if "NETS" not in closed:
        raise DefError("no NETS section")
    return dbu, components, pins, nets


# PIN POSITIONS
def pin_points(net, components, pins, macros, dbu):
    points = []
    for component, pin in net.pins:
        if component == "PIN":
            if pin not in pins:
                raise DefError("net %s names pin %s, which is not in PINS" % (net.name, pin))
            points += pins[pin]
            continue
        if component == "*":
            continue
        if component not in components:
            raise DefError("net %s names component %s, which is not in COMPONENTS" % (net.name, component))
        master, x, y, orient = components[component]
        if x is None:
            raise DefError("component %s on net %s is not placed" % (component, net.name))
        if master not in macros:
            raise DefError("no LEF macro %s for component %s" % (master, component))
        macro = macros[master]
        if macro["size"] is None:
            raise DefError("LEF macro %s has no SIZE" % master)
        if pin not in macro["pins"]:
            raise DefError("LEF macro %s has no pin %s" % (master, pin))
        px, py = macro["pins"][pin]
        width, height = macro["size"]
        cx, cy = place(px + macro["origin"][0], py + macro["origin"][1], width, height, orient)
        points.append((x + round(cx * dbu), y + round(cy * dbu)))
    return points


def outside(segment, box):
    # Parts of an axis-parallel wire that leave the pins' bounding box.
    x1, y1, x2, y2 = segment
    left, bottom, right, top = box
    parts = []
    if y1 == y2:
        low, high = sorted((x1, x2))
        if y1 < bottom or y1 > top:
            parts.append((low, high, high - low))
        else:
            if low < left:
                parts.append((low, min(high, left), min(high, left) - low))
            if high > right:
                parts.append((max(low, right), high, high - max(low, right)))
    else:
        low, high = sorted((y1, y2))
        if x1 < left or x1 > right:
            parts.append((x1, x1, high - low))
        else:
            if low < bottom:
                parts.append((x1, x1, min(high, bottom) - low))
            if high > top:
                parts.append((x1, x1, high - max(low, top)))
    return parts


# MACRO ROWS
def macro_rows(components, macros, dbu):
    spans = []
    for name, (master, x, y, orient) in components.items():
        if master in macros and macros[master]["block"] and y is not None:
            width, height = macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                height = width
            spans.append([y, y + round(height * dbu), [name]])
    rows = []
    for span in sorted(spans):
        if rows and span[0] < rows[-1][1]:
            rows[-1][1] = max(rows[-1][1], span[1])
            rows[-1][2] += span[2]
        else:
            rows.append(span)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Routed wire length against pin bounding box for every signal net.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef_files", metavar="LEF", nargs="+")
    parser.add_argument("--threshold", type=float, default=500.0, help="excess over HPWL to count, um")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--histogram", type=float, metavar="BIN", help="bin width in um for macro row crossings")
    options = parser.parse_args()

    macros = {}
    for path in options.lef_files:
        read_lef(path, macros)
    if not macros:
        fail("no MACRO in %s" % ", ".join(options.lef_files))

    try:
        dbu, components, pins, nets = read_def(options.def_file, macros)
        routed = [net for net in nets if net.routed and net.use not in SUPPLY_USES]
        if not routed:
            raise DefError("no routed signal net")
        results = []
        for net in routed:
            points = pin_points(net, components, pins, macros, dbu)
            if not points:
                raise DefError("net %s has no pin with a position" % net.name)
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            box = (min(xs), min(ys), max(xs), max(ys))
            hpwl = box[2] - box[0] + box[3] - box[1]
            results.append((net.length - hpwl, hpwl, net, box))
    except DefError as error:
        fail("%s: %s" % (options.def_file, error))

    def um(value):
        return value / dbu

    # SUMMARY
    limit = options.threshold * dbu
    detours = sorted((r for r in results if r[0] > limit), key=lambda r: -r[0])
    total = sum(r[2].length for r in results)
    unrouted = sum(1 for net in nets if not net.routed and net.use not in SUPPLY_USES)
    print("detours %s" % options.def_file)
    print("%-30s %8d  (%d clock, %d unrouted left out)" % (
        "routed signal nets", len(results), sum(1 for r in results if r[2].use == "CLOCK"), unrouted))
    print("%-30s %8.0f um" % ("routed wire, vias ignored", um(total)))
    print("%-30s %8.0f um" % ("sum of pin box HPWL", um(sum(r[1] for r in results))))
    print("%-30s %8d  (excess %.0f um)" % (
        "nets over %.0f um beyond HPWL" % options.threshold, len(detours), um(sum(r[0] for r in detours))))

    # WORST NETS
    print()
    print("%10s %10s %10s %5s %10s  %-21s %s" % ("length", "HPWL", "excess", "pins", "outside", "outside x (um)", "net"))
    for excess, hpwl, net, box in detours[:options.worst]:
        parts = [part for segment in net.segments for part in outside(segment, box)]
        spread = "-"
        if parts:
            spread = "%.0f to %.0f" % (um(min(p[0] for p in parts)), um(max(p[1] for p in parts)))
        print("%10.0f %10.0f %10.0f %5d %10.0f  %-21s %s" % (
            um(net.length), um(hpwl), um(excess), len(net.pins), um(sum(p[2] for p in parts)), spread,
            net.name))

    # MACRO ROW CROSSINGS
    if options.histogram is None:
        return
    rows = macro_rows(components, macros, dbu)
    if not rows:
        fail("%s: --histogram needs CLASS BLOCK macros in the DEF" % options.def_file)
    width = options.histogram * dbu
    for bottom, top, names in rows:
        middle = (bottom + top) / 2
        bins = {}
        for excess, hpwl, net, box in detours:
            crossed = {int(s[0] // width) for s in net.segments
                       if s[0] == s[2] and min(s[1], s[3]) < middle < max(s[1], s[3])}
            for slot in crossed:
                bins[slot] = bins.get(slot, 0) + 1
        print()
        print("excess nets crossing y = %.1f um (%d macros from y = %.1f to %.1f um)" % (
            um(middle), len(names), um(bottom), um(top)))
        if not bins:
            print("  none")
        for slot in sorted(bins):
            print("  x %6.0f to %6.0f %5d %s" % (um(slot * width), um((slot + 1) * width), bins[slot],
                                                "#" * min(bins[slot], 60)))


if __name__ == "__main__":
    main()
