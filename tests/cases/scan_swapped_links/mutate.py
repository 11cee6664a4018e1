# ==========================================================================
# mutate.py  Two links of scan chain 2 swapped
# ==========================================================================

# The scan inputs of flops 200 and 600 of chain 2 trade places. The chain
# then runs from flop 199 straight to flop 600 and is 400 flops short, and
# flops 200 to 599 form a loop that no port reaches. The scan check must
# reject it.

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import gate_sim

good, bad = sys.argv[1:3]
netlist = gate_sim.Netlist(good)
flops, _, _, error = gate_sim.ScanConnectivity(netlist).trace(2)
if error:
    sys.exit("chain 2 of the good netlist: " + error)
first, second = flops[200], flops[600]
scan_inputs = {name: pins["SI"] for cell, name, pins in netlist.instances if name in (first, second)}
cells = {name: cell for cell, name, pins in netlist.instances if name in (first, second)}

with open(good) as handle:
    text = handle.read()
for name, other in ((first, second), (second, first)):
    start = text.index("%s %s " % (cells[name], name))
    end = text.index(";", start)
    statement = text[start:end]
    swapped = statement.replace(".SI(%s)" % scan_inputs[name], ".SI(%s)" % scan_inputs[other])
    if swapped == statement:
        sys.exit("no scan input found on " + name)
    text = text[:start] + swapped + text[end:]
with open(bad, "w") as handle:
    handle.write(text)
print("swapped the scan inputs of %s and %s" % (first, second))
