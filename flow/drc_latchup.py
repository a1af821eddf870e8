#!/usr/bin/env python3
"""Write a run-time deck that holds only the latch-up rules of the kit's maximal deck.

Run as: python3 flow/drc_latchup.py deck KIT_MAXIMAL_DECK OUT.drc
        python3 flow/drc_latchup.py judge OUT.drc KLAYOUT_LOG REPORT.lyrdb

The kit's maximal deck derives every layer that any of its rules reads before the first rule,
then runs the rules one after another; its latch-up rules (LU.a to LU.d1) stand in one block
under the latchUpRules switch. Over the whole chip that deck, with the latch-up rules on, has not
ended within a session, so that the latch-up rules were never judged. The deck written here
keeps the kit's own lines: its set-up, the derived layers that the latch-up block needs (and the
layers they are derived from), the latch-up block and the closing count. Every other rule and
every other derived layer is left out. The deck is written outside the repository at run time
and is never committed.

'deck' fails if the deck's shape is not the one it reads: no rule after the derivations, no
latch-up block, no closing count, a layer that the block reads with no derivation, or a line in
the derivations that is not a single assignment.

'judge' reads KLayout's log of that deck and its report. It passes only if the log shows the deck's
closing count, a count for every rule of the block and no error, the report holds the same rules
with the same counts, and every count is zero. Each marker is listed with its place.
"""
import re
import sys

ASSIGN = re.compile(r"^([A-Za-z_]\w*) = (.+)$")
NAME = re.compile(r"\b([A-Za-z_]\w*)\b")
# Strings and symbols hold no layer names (rule names, "1/0" layer numbers, keyword arguments).
STRINGS = re.compile(r'"[^"]*"|\'[^\']*\'')


def fail(message):
    print("LATCHUP DECK FAIL %s" % message)
    sys.exit(1)


def names(text):
    return set(NAME.findall(STRINGS.sub(" ", text)))


def deck(kit, out_path):
    sys.argv = [sys.argv[0], kit, out_path]
    try:
        lines = open(sys.argv[1]).read().split("\n")
    except OSError as error:
        fail("cannot read %s (%s)" % (sys.argv[1], error))

    first_rule = next((i for i, line in enumerate(lines) if line.startswith("-> ")), None)
    if first_rule is None:
        fail("no rule (a line starting '-> ') in %s" % sys.argv[1])
    block_start = next((i for i, line in enumerate(lines) if line.startswith("if $latchUpRules")), None)
    if block_start is None or block_start < first_rule:
        fail("no latch-up block (if $latchUpRules) after the derivations in %s" % sys.argv[1])
    block_end = next((i for i in range(block_start + 1, len(lines)) if lines[i] == "end"), None)
    if block_end is None:
        fail("the latch-up block in %s has no closing 'end'" % sys.argv[1])
    footer = next((i for i, line in enumerate(lines) if line.startswith('puts("Number of DRC errors')), None)
    if footer is None or footer < block_end:
        fail("no closing count (puts(\"Number of DRC errors) after the latch-up block in %s" % sys.argv[1])

    block = lines[block_start:block_end + 1]
    rules = re.findall(r'\.output\("([^"]+)"', "\n".join(block))
    if not rules or "LU.a" not in rules:
        fail("the latch-up block in %s outputs no LU.a" % sys.argv[1])

    # DERIVATIONS
    # From the first source layer to the first rule, every line is a single assignment at the
    # start of the line; before it lie the set-up, the switches and the deck's own methods.
    first_layer = next((i for i in range(first_rule) if ASSIGN.match(lines[i]) and "source." in lines[i]), None)
    if first_layer is None:
        fail("no source layer before the first rule in %s" % sys.argv[1])
    derivations = {}
    order = []
    for i in range(first_layer, first_rule):
        line = lines[i]
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = ASSIGN.match(line)
        if not match:
            fail("line %d of %s is no single assignment: %s" % (i + 1, sys.argv[1], line.strip()[:80]))
        derivations[match.group(1)] = match.group(2)
        order.append((i, match.group(1)))

    # The block's own local names (its lambda parameters) are not layers.
    local = set()
    for params in re.findall(r"->\s*\(;([^)]*)\)", "\n".join(block)):
        local |= {p.strip() for p in params.split(",") if p.strip()}
    wanted = {n for n in names("\n".join(block)) if n in derivations} - local
    if not wanted:
        fail("the latch-up block in %s reads no derived layer" % sys.argv[1])
    todo = list(wanted)
    while todo:
        for n in names(derivations[todo.pop()]):
            if n in derivations and n not in wanted:
                wanted.add(n)
                todo.append(n)

    kept = set(i for i, n in order if n in wanted)
    dropped = len(order) - len(kept)
    out = lines[:first_layer]
    out += [line for i, line in enumerate(lines[first_layer:first_rule], first_layer)
            if i in kept or not ASSIGN.match(line)]
    out += ["# Latch-up block of %s, lines %d to %d" % (sys.argv[1], block_start + 1, block_end + 1)]
    out += block
    out += [""] + lines[footer:]
    try:
        with open(sys.argv[2], "w") as handle:
            handle.write("\n".join(out))
    except OSError as error:
        fail("cannot write %s (%s)" % (sys.argv[2], error))
    print("LATCHUP DECK %s: rules %s; %d of %d derived layers kept, %d left out" % (
        sys.argv[2], " ".join(rules), len(kept), len(order), dropped))


def judge(deck_path, log_path, report_path):
    try:
        rules = re.findall(r'\.output\("([^"]+)"', open(deck_path).read())
        log = open(log_path, errors="replace").read()
    except OSError as error:
        fail("cannot read %s" % error)
    if not rules:
        fail("%s outputs no rule" % deck_path)
    for line in log.splitlines():
        if re.search(r"\bERROR\b|[Ee]rror in |Exception|\(\w*Error\)", line):
            fail("%s reports an error: %s" % (log_path, line.strip()[:160]))
    total = re.findall(r"^Number of DRC errors for maximum rule set: (\d+)$", log, re.M)
    if len(total) != 1:
        fail("%s has no closing count, so the deck did not end" % log_path)
    counts = {}
    for rule, count in re.findall(r"^Rule (\S+): (\d+) error\(s\)$", log, re.M):
        if rule in counts:
            fail("%s counts %s twice" % (log_path, rule))
        counts[rule] = int(count)
    if sorted(counts) != sorted(rules):
        fail("%s counts rules %s, the deck outputs %s" % (log_path, sorted(counts), sorted(rules)))
    if sum(counts.values()) != int(total[0]):
        fail("%s: the rules' counts add up to %d, the closing count is %s" % (log_path, sum(counts.values()), total[0]))

    import klayout.db  # noqa: F401  (binds the marker value types)
    import klayout.rdb as rdb
    report = rdb.ReportDatabase("")
    try:
        report.load(report_path)
    except Exception as error:
        fail("cannot read %s (%s)" % (report_path, error))
    found = {}
    places = {}
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        found[rule] = found.get(rule, 0) + 1
        values = [str(value) for value in item.each_value()]
        places.setdefault(rule, []).append(values[0] if values else "(no place)")
    for rule, count in sorted(found.items()):
        if rule not in counts:
            fail("%s holds markers of %s, which the deck does not output" % (report_path, rule))
    for rule in rules:
        if found.get(rule, 0) != counts[rule]:
            fail("%s holds %d markers of %s, the log counts %d" % (report_path, found.get(rule, 0), rule, counts[rule]))
    for rule in rules:
        print("%-8s %6d%s" % (rule, counts[rule], "  first at %s" % places[rule][0] if counts[rule] else ""))
    if int(total[0]):
        for rule in rules:
            for place in places.get(rule, [])[:20]:
                print("  %s %s" % (rule, place))
        fail("%s markers: %s" % (total[0], ", ".join("%s %d" % (r, counts[r]) for r in rules if counts[r])))
    print("LATCHUP CLEAN %s: %s" % (report_path, ", ".join("%s 0" % r for r in rules)))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "deck":
        deck(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "judge":
        judge(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        fail("usage: drc_latchup.py deck KIT_MAXIMAL_DECK OUT.drc | judge OUT.drc KLAYOUT_LOG REPORT.lyrdb")


main()
