# Run as: python3 tests/cases/power_table_faults.py SIGNOFF_DIR FOLDER
# Writes three faulty copies of a power run for flow/power_table.py: short (its largest instance
# left out, so the rest no longer add up to the run's total), cut (its second instance line cut
# short) and a unit table without that instance (stranger).
import os
import shutil
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(os.path.join(source, "power/instances.tsv")) as table:
    lines = table.readlines()
largest = max(range(1, len(lines)), key=lambda index: float(lines[index].split("\t")[-1]))

for case, edit in (("short", lambda rows: rows[:largest] + rows[largest + 1:]),
                   ("cut", lambda rows: rows[:2] + [rows[2].split("\t")[0] + "\n"] + rows[3:])):
    os.makedirs(os.path.join(folder, case, "power"), exist_ok=True)
    shutil.copy(os.path.join(source, "report.json"), os.path.join(folder, case, "report.json"))
    shutil.copy(os.path.join(source, "power/clocks.log"), os.path.join(folder, case, "power/clocks.log"))
    with open(os.path.join(folder, case, "power/instances.tsv"), "w") as out:
        out.writelines(edit(lines))

stranger = lines[largest].split("\t")[0]
with open(os.path.join(folder, "..", "units.tsv")) as units, open(os.path.join(folder, "units.tsv"), "w") as out:
    out.writelines(line for line in units if line.split("\t")[0] != stranger)
print("power_table_faults: left out %s" % stranger)
