# ==========================================================================
# mutate.py  Two inputs of a tapped net's driver swapped
# ==========================================================================

# The first and last inputs of the driver of lane0.n_fix_staged_0 trade
# nets (A1 and B of an AO21), so the tapped net keeps its name, driver and
# loads but computes another function. The mapping must find no net for it.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "eco", "a1"))
import map_nets

good, bad = sys.argv[1:3]
entries, _ = map_nets.read_entries("eco/a1/eco.tcl", "flow/victim_paths.tcl")
driver = next(entry["driver"] for entry in entries if entry["role"] == "lane0.n_fix_staged_0")

with open(good) as handle:
    text = handle.read()
name = re.escape(driver) if re.match(r"^\w+$", driver) else re.escape("\\" + driver + " ")
match = re.search(r"^\s*(\w+)\s+%s\s*\((.*?)\);" % name, text, re.M | re.S)
if not match:
    sys.exit("no instance %s in %s" % (driver, good))
cell, body = match.groups()
if re.match(r"(AND|OR|NAND|NOR|XOR|XNOR|INV|BUF|HB)\d*x", cell):
    sys.exit("%s is a %s, whose inputs are symmetric" % (driver, cell))
pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
inputs = [(pin, net) for pin, net in pins if pin != "Y"]
(first, first_net), (last, last_net) = inputs[0], inputs[-1]
swapped = body.replace(".%s(%s)" % (first, first_net), ".%s(@)" % first, 1)
swapped = swapped.replace(".%s(%s)" % (last, last_net), ".%s(%s)" % (last, first_net), 1)
swapped = swapped.replace(".%s(@)" % first, ".%s(%s)" % (first, last_net), 1)
text = text[:match.start(2)] + swapped + text[match.end(2):]
with open(bad, "w") as handle:
    handle.write(text)
print("mutate: %s %s pins %s and %s swapped" % (cell, driver, first, last))
