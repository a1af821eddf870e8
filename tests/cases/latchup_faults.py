# Run as: $PYTHON_EXE tests/cases/latchup_faults.py OUT_DIR
# Two small layouts for the latch-up deck: one NWell strip 60 um long with an NWell tie (N+ Activ
# with a contact) at its left end and a P+ Activ island (Activ under pSD). In latchup_clean the
# island lies 12 um from the tie, in latchup_fault 46 um, beyond LU.a's 20 um.
import sys
from pathlib import Path

import klayout.db as db

ACTIV = (1, 0)
CONT = (6, 0)
PSD = (14, 0)
NWELL = (31, 0)


def write_gds(out, name, island_x):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    shapes = {key: top.shapes(layout.layer(*key)) for key in (ACTIV, CONT, PSD, NWELL)}
    shapes[NWELL].insert(db.DBox(0.0, 0.0, 60.0, 10.0))
    # The tie: N+ Activ (no pSD over it) with one contact.
    shapes[ACTIV].insert(db.DBox(2.0, 4.0, 3.0, 6.0))
    shapes[CONT].insert(db.DBox(2.42, 4.92, 2.58, 5.08))
    # The island: P+ Activ, pSD over it with margin.
    shapes[ACTIV].insert(db.DBox(island_x, 4.0, island_x + 1.0, 6.0))
    shapes[PSD].insert(db.DBox(island_x - 0.5, 3.5, island_x + 1.5, 6.5))
    layout.write(str(out / f"{name}.gds"))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: latchup_faults.py OUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write_gds(out, "latchup_clean", 15.0)
    write_gds(out, "latchup_fault", 49.0)


main()
