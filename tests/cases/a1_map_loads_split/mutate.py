# ==========================================================================
# mutate.py  Loads of a tapped net split over a cloned driver
# ==========================================================================

# The driver of lane0.n_fix_staged_0 gets a twin on the same inputs, and
# the last load of the net moves to the twin's output. Two nets then carry
# the function, each with part of the old loads, and an ECO that moves the
# loads of one of them would miss the other.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "eco", "a1"))
import map_nets

good, bad = sys.argv[1:3]
entries, _ = map_nets.read_entries("eco/a1/eco.tcl", "flow/victim_paths.tcl")
entry = next(entry for entry in entries if entry["role"] == "lane0.n_fix_staged_0")
net, driver = entry["net"], entry["driver"]
if not re.match(r"^\w+$", net + driver):
    sys.exit("%s or %s is an escaped name" % (net, driver))

with open(good) as handle:
    text = handle.read()
match = re.search(r"^\s*(\w+)\s+%s\s*\((.*?)\);\n" % re.escape(driver), text, re.M | re.S)
if not match:
    sys.exit("no instance %s in %s" % (driver, good))
loads = [load for load in re.finditer(r"\.(\w+)\(%s\)" % re.escape(net), text)
         if not match.start() <= load.start() < match.end()]
if len(loads) < 2:
    sys.exit("%s has %d loads, two are needed" % (net, len(loads)))

twin_net, twin = net + "twin", driver + "twin"
last = loads[-1]
text = text[:last.start()] + ".%s(%s)" % (last.group(1), twin_net) + text[last.end():]
clone = match.group(0).replace(" %s " % driver, " %s " % twin, 1).replace("(%s)" % net, "(%s)" % twin_net)
text = text[:match.end()] + clone + text[match.end():]
declaration = re.search(r"^\s*wire %s;\n" % re.escape(net), text, re.M)
if not declaration:
    sys.exit("no wire %s in %s" % (net, good))
text = text[:declaration.end()] + " wire %s;\n" % twin_net + text[declaration.end():]
with open(bad, "w") as handle:
    handle.write(text)
print("mutate: %s cloned as %s, load pin .%s moved to %s" % (driver, twin, last.group(1), twin_net))
