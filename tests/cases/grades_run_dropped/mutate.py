#!/usr/bin/env python3
# ==========================================================================
# mutate.py  Bench run left out of the 950 MHz description
# ==========================================================================

import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
design["bench"]["plusargs"].pop()
with open(sys.argv[2], "w") as handle:
    json.dump(design, handle, indent=2)
