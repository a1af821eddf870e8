# Run as: $PYTHON_EXE tests/cases/drc_faults.py layouts OUT_DIR
#     or: $PYTHON_EXE tests/cases/drc_faults.py runs FAULT_RUN_DIR OUT_DIR
import shutil
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

METAL1 = (8, 0)


def write_gds(out, name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    layer = layout.layer(*METAL1)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(str(out / f"{name}.gds"))


def layouts(out):
    out.mkdir(parents=True, exist_ok=True)

    # A wide, well spaced Metal1 strip breaks nothing.
    write_gds(out, "drc_clean", [(0.0, 0.0, 20.0, 2.0)])

    # M1.d (area 0.06 um2, under 0.09) is one of the extra rules only. M1.b (space 0.1 um, under
    # 0.18) is a main rule, so the case shows that both decks ran.
    write_gds(out, "drc_fault", [(0.0, 0.0, 20.0, 2.0), (0.0, 10.0, 0.2, 10.3),
                                 (0.0, 20.0, 2.0, 22.0), (2.1, 20.0, 4.1, 22.0)])

    (out / "drc_fault.open").write_text(
        "# rule cell count reason\n"
        "M1.b drc_fault 1 the two squares are drawn 0.1 um apart\n"
        "M1.d drc_fault 1 the small box is drawn at 0.06 um2\n")
    (out / "drc_fault_miscounted.open").write_text(
        "M1.b drc_fault 2 the two squares are drawn 0.1 um apart\n"
        "M1.d drc_fault 1 the small box is drawn at 0.06 um2\n")


# Each copy of a finished run has one fault of its own.
def runs(fault_run, out):
    report = next(fault_run.glob("*_full.lyrdb"))
    copies = {}
    for name in ("no_report", "bad_report", "empty_report", "stopped"):
        copies[name] = out / name
        shutil.rmtree(copies[name], ignore_errors=True)
        shutil.copytree(fault_run, copies[name])

    (copies["no_report"] / report.name).unlink()

    text = report.read_text()
    (copies["bad_report"] / report.name).write_text(text[: len(text) // 2])

    empty = rdb.ReportDatabase("")
    empty.top_cell_name = "drc_fault"
    empty.save(str(copies["empty_report"] / report.name))

    # A killed part leaves its log without the end line, and may still write a report of its own.
    log = next(copies["stopped"].glob("*_sg13g2_maximal.log"))
    lines = log.read_text().splitlines(keepends=True)
    log.write_text("".join(line for line in lines if "completed in" not in line))
    empty.save(str(log.with_suffix(".lyrdb")))


if sys.argv[1] == "layouts":
    layouts(Path(sys.argv[2]))
elif sys.argv[1] == "runs":
    runs(Path(sys.argv[2]), Path(sys.argv[3]))
else:
    sys.exit(f"unknown mode {sys.argv[1]}")
