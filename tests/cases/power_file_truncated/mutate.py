# ==========================================================================
# mutate.py  Power table cut off within a row
# ==========================================================================

import os
import sys
from pathlib import Path

source, target = (Path(argument).resolve() for argument in sys.argv[1:3])
(target / "power").mkdir(parents=True, exist_ok=True)
(target / "activity").mkdir(parents=True, exist_ok=True)
os.symlink(source / "report.json", target / "report.json")
os.symlink(source / "activity" / "activity.tcl", target / "activity" / "activity.tcl")

# Half the file is kept, ending inside a row as an interrupted write would
text = (source / "power" / "instances.tsv").read_bytes()
size = len(text) // 2
while text[size - 1:size] in (b"\n", b"\t"):
    size -= 1
(target / "power" / "instances.tsv").write_bytes(text[:size])
print(f"mutate: first {size} of {len(text)} bytes kept")
