import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Marker values come back as klayout.db types, which are bound only once that module is loaded.
import klayout.db
import klayout.rdb as rdb

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"

parser = argparse.ArgumentParser()
parser.add_argument("run_dir", help="run folder of the kit's run_drc.py, run with --mp of 2 or more")
parser.add_argument("--gds", help="the GDS that every deck part must have read")
parser.add_argument("--open", help="markers that remain: rule, cell, count and reason on each line")
parser.add_argument("--kit", default=str(KIT_DRC))
args = parser.parse_args()
run_dir = Path(args.run_dir)
problems = []


def stop(message):
    print(f"DRC EXTRA FAIL: {message}")
    sys.exit(1)


# DECK PARTS
# The kit's runner gives each table of the main deck, and the extra rules, a process of their own,
# and it carries on when one of them crashes. Each part that it should have run is therefore
# looked for here, named as the runner names it.
parts = ["sg13g2_maximal"]
for group in ("feol", "beol", "forbidden", "geometry", "pin"):
    decks = sorted((Path(args.kit) / "rule_decks" / group).glob("*.drc"))
    if not decks:
        stop(f"no decks in {Path(args.kit) / 'rule_decks' / group}")
    for deck in decks:
        words = deck.stem.split("_")
        parts.append("_".join(words[2:]) if len(words) >= 3 else deck.stem)

if not run_dir.is_dir():
    stop(f"{run_dir} is not a folder")
reports = sorted(run_dir.glob("*_full.lyrdb"))
if len(reports) != 1:
    stop(f"{run_dir} holds {len(reports)} merged reports (*_full.lyrdb), not one")
report = reports[0]
prefix = report.name[: -len("_full.lyrdb")]
for leftover in sorted(set(run_dir.glob("*.lyrdb")) - {report}):
    problems.append(f"{leftover.name} was left out of the merged report")

runner_logs = sorted(run_dir.glob("drc_run_*.log"))
if len(runner_logs) != 1:
    stop(f"{run_dir} holds {len(runner_logs)} logs of the runner (drc_run_*.log), not one")
runner_text = runner_logs[0].read_text(errors="replace")
if "Total DRC Run time" not in runner_text:
    problems.append(f"{runner_logs[0].name} has no end line")
for line in runner_text.splitlines():
    crash = re.search(r"\| (\S+) generated an exception.*exit status (-?\d+)", line)
    if crash:
        problems.append(f"part {crash.group(1)} failed with exit status {crash.group(2)}")
    elif re.search(r"generated an exception|Error parsing|did not generate|Traceback", line):
        problems.append(f"{runner_logs[0].name}: {line.strip()[:200]}")

gds = str(Path(args.gds).resolve()) if args.gds else None
finished = 0
for part in parts:
    log = run_dir / f"{prefix}_{part}.log"
    if not log.is_file():
        problems.append(f"part {part} left no log ({log.name})")
        continue
    text = log.read_text(errors="replace")
    if re.search(r"KLayout DRC run for .* completed in", text):
        finished += 1
    else:
        problems.append(f"part {part} stopped before the end of its deck ({log.name})")
    if gds and not re.search(r"runset on " + re.escape(gds) + r"\s*$", text, re.MULTILINE):
        problems.append(f"part {part} did not read {gds}")

# REPORT
database = rdb.ReportDatabase("")
try:
    database.load(str(report))
except Exception as error:
    stop(f"{report.name} cannot be read: {error}")

rules = {}


def add_rule(category, name):
    rules[category.rdb_id()] = name
    for sub in category.each_sub_category():
        add_rule(sub, f"{name}.{sub.name()}")


for category in database.each_category():
    add_rule(category, category.name())
if not rules:
    problems.append(f"{report.name} holds no rule, so no rule ran")

markers = defaultdict(Counter)
examples = {}
for item in database.each_item():
    rule = rules.get(item.category_id())
    if rule is None:
        problems.append(f"{report.name} has a marker outside every rule")
        continue
    cell = database.cell_by_id(item.cell_id()).name()
    markers[rule][cell] += 1
    if (rule, cell) not in examples:
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                continue
            examples[(rule, cell)] = box
            break

# OPEN LIST
# Each line names a rule, the cell that holds the markers and their count. The count must match
# exactly, so that a new marker fails and a fixed one takes its line off the list.
listed = {}
if args.open:
    open_path = Path(args.open)
    if not open_path.is_file():
        stop(f"open list {open_path} is missing")
    for number, line in enumerate(open_path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or not fields[2].isdigit():
            problems.append(f"{open_path.name}:{number}: not 'RULE CELL COUNT REASON': {line.strip()}")
            continue
        rule, cell, count, reason = fields
        if (rule, cell) in listed:
            problems.append(f"{open_path.name}:{number}: {rule} in {cell} is listed twice")
        listed[(rule, cell)] = (int(count), reason)

# RESULTS
names = sorted(set(rules.values()), key=str.lower)
print(f"{'rule':24} {'markers':>8}  cells")
for rule in names:
    found = markers.get(rule, Counter())
    where = []
    for cell, count in sorted(found.items(), key=lambda entry: -entry[1]):
        box = examples.get((rule, cell))
        place = f" at ({box.center().x:.3f}, {box.center().y:.3f})" if box else ""
        where.append(f"{cell} {count}{place}")
    print(f"{rule:24} {sum(found.values()):8d}  {', '.join(where)}".rstrip())

total = sum(sum(found.values()) for found in markers.values())
print(f"{len(names)} rules in the report, from {finished} of {len(parts)} deck parts; "
      f"{total} markers in {len(markers)} rules")

unlisted = []
for rule, found in sorted(markers.items()):
    for cell, count in sorted(found.items()):
        entry = listed.get((rule, cell))
        if entry is None:
            unlisted.append(f"{rule} in {cell}: {count}")
        elif entry[0] != count:
            problems.append(f"{rule} in {cell}: {count} markers, the open list has {entry[0]}")
for (rule, cell), (count, reason) in sorted(listed.items()):
    if markers.get(rule, Counter())[cell] == 0:
        problems.append(f"{rule} in {cell} is on the open list but has no marker")
if unlisted:
    problems.append(f"{len(unlisted)} rule and cell pairs with markers are not listed: " + "; ".join(unlisted))

for problem in problems:
    print(f"error: {problem}")
if problems:
    stop(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}, listed above")
if listed:
    print(f"DRC EXTRA OPEN: {total} markers in {len(listed)} listed places stay open")
    for (rule, cell), (count, reason) in sorted(listed.items()):
        print(f"  {rule} in {cell} ({count}): {reason}")
else:
    print("DRC EXTRA CLEAN")
