# ==========================================================================
# mutate.py  One instance of the power table renamed
# ==========================================================================

import os
import sys
from pathlib import Path

source, target = (Path(argument).resolve() for argument in sys.argv[1:3])
(target / "power").mkdir(parents=True, exist_ok=True)
(target / "activity").mkdir(parents=True, exist_ok=True)
os.symlink(source / "report.json", target / "report.json")
os.symlink(source / "activity" / "activity.tcl", target / "activity" / "activity.tcl")

# The first row stands in for an instance that the database does not hold
lines = (source / "power" / "instances.tsv").read_text().splitlines()
name, rest = lines[1].split("\t", 1)
lines[1] = f"{name}_renamed\t{rest}"
(target / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
print(f"mutate: {name} renamed to {name}_renamed")
