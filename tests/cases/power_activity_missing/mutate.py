# ==========================================================================
# mutate.py  Sign-off run without its activity script
# ==========================================================================

import os
import shutil
import sys
from pathlib import Path

source, target = (Path(argument).resolve() for argument in sys.argv[1:3])
(target / "power").mkdir(parents=True, exist_ok=True)
os.symlink(source / "report.json", target / "report.json")
shutil.copyfile(source / "power" / "instances.tsv", target / "power" / "instances.tsv")
print("mutate: activity/activity.tcl left out")
