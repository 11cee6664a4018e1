# ==========================================================================
# mutate.py  One row of the power table without its leakage
# ==========================================================================

import os
import sys
from pathlib import Path

source, target = (Path(argument).resolve() for argument in sys.argv[1:3])
(target / "power").mkdir(parents=True, exist_ok=True)
(target / "activity").mkdir(parents=True, exist_ok=True)
os.symlink(source / "report.json", target / "report.json")
os.symlink(source / "activity" / "activity.tcl", target / "activity" / "activity.tcl")

lines = (source / "power" / "instances.tsv").read_text().splitlines()
middle = len(lines) // 2
fields = lines[middle].split("\t")
del fields[4]
lines[middle] = "\t".join(fields)
(target / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
print(f"mutate: leakage of {fields[0]} (line {middle + 1}) removed")
