# ==========================================================================
# mutate.py  One clock buffer given 10 uW more switching power
# ==========================================================================

import os
import sys
from pathlib import Path

source, target = (Path(argument).resolve() for argument in sys.argv[1:3])
(target / "power").mkdir(parents=True, exist_ok=True)
(target / "activity").mkdir(parents=True, exist_ok=True)
os.symlink(source / "report.json", target / "report.json")
os.symlink(source / "activity" / "activity.tcl", target / "activity" / "activity.tcl")

# The row stays consistent in itself, so only the comparison of the group
# totals with the sign-off figures can find the change.
lines = (source / "power" / "instances.tsv").read_text().splitlines()
for index, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0].startswith("clkbuf_"):
        fields[3] = repr(float(fields[3]) + 1e-5)
        fields[5] = repr(float(fields[2]) + float(fields[3]) + float(fields[4]))
        lines[index] = "\t".join(fields)
        break
else:
    sys.exit("mutate: no clock buffer in the power table")
(target / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
print(f"mutate: {fields[0]} raised by 10 uW")
