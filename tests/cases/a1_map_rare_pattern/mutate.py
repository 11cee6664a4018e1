# ==========================================================================
# mutate.py  Any-hit net inverted on one rare source pattern
# ==========================================================================

# lane0.any_hit reads 17 registers, too many to compare on every pattern.
# Its driver moves to a new net, and an XOR2 under the old driver name
# puts the function back on the old net, inverted on exactly one source
# pattern. The pattern is one that the mapping's random words never draw,
# so the random comparison passes and only the proof can reject the net.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "eco", "a1"))
import map_nets

ROLE = "lane0.any_hit"
AND_CELLS = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}

# Pattern words and seed as the mapping uses them by default
WORDS = 4
SEED = 1


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\%s " % name


def reference(design, bit):
    _, name, bus_bit = design.names[bit][0]
    if "/" in name:
        sys.exit("%s is a hierarchical name, a flat netlist is needed" % name)
    if bus_bit:
        head, _, index = name.rpartition("[")
        return escaped(head) + "[" + index
    return escaped(name)


good, bad = sys.argv[1:3]
entries, _ = map_nets.read_entries("eco/a1/eco.tcl", "flow/victim_paths.tcl")
entry = next(entry for entry in entries if entry["role"] == ROLE)
net, driver = entry["net"], entry["driver"]
if not re.match(r"^\w+$", net + driver):
    sys.exit("%s or %s is an escaped name" % (net, driver))

# Cone inputs, one net a source
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
cell_libs, macro_libs = map_nets.liberty_files(platform, map_nets.VTS)
modules, _ = map_nets.flatten(good, os.path.dirname(os.path.abspath(bad)), "mutate", cell_libs, macro_libs)
design = map_nets.Design("good", modules, map_nets.design_models(platform, modules), WORDS, SEED)
if net not in design.net_bits:
    sys.exit("no net %s in %s" % (net, good))
inputs = {}
seen = set()
stack = [design.net_bits[net]]
while stack:
    item = stack.pop()
    if item in seen:
        continue
    seen.add(item)
    key = design.source_key(item)
    if key is not None:
        inputs[key] = min(item, inputs.get(key, item))
        continue
    _, model, connections, _ = design.cells[design.driver[item][0]]
    for pin in model.inputs:
        stack.extend(bit for bit in connections.get(pin, []) if isinstance(bit, int))
keys = sorted(inputs)
bits = [inputs[key] for key in keys]
if len(keys) <= map_nets.EXHAUSTIVE_SOURCES:
    sys.exit("%s reads %d sources and is compared on every pattern" % (net, len(keys)))

# Patterns that the signature and the random comparison draw
drawn = set()
for salt, words in ((0, WORDS), (1, map_nets.CHECK_WORDS)):
    raw = lambda key: design.random(key, salt=salt, words=words)
    values = design.evaluate(bits, {}, raw, (1 << (64 * words)) - 1)
    for position in range(64 * words):
        drawn.add(sum(((values[bit] >> position) & 1) << index for index, bit in enumerate(bits)))

# The search starts from alternate sources high, away from the reset
# state, which any bench drives
size = 1 << len(bits)
start = sum(1 << index for index in range(0, len(bits), 2))
target = next(pattern for pattern in ((start + step) % size for step in range(size)) if pattern not in drawn)

# Term true on the target pattern only
wires, cells = [], []
literals = []
for index, bit in enumerate(bits):
    if target >> index & 1:
        literals.append(reference(design, bit))
        continue
    wire = "rare_literal_%d" % index
    wires.append(wire)
    cells.append(" INVx1_ASAP7_75t_R rare_inverter_%d (.A(%s), .Y(%s));" % (index, reference(design, bit), wire))
    literals.append(wire)
while len(literals) > 1:
    grouped = []
    for offset in range(0, len(literals), 4):
        group = literals[offset:offset + 4]
        if len(group) == 1:
            grouped.extend(group)
            continue
        wire = "rare_and_%d" % len(cells)
        wires.append(wire)
        pins = ", ".join(".%s(%s)" % (pin, name) for pin, name in zip("ABCD", group))
        cells.append(" %s rare_gate_%d (%s, .Y(%s));" % (AND_CELLS[len(group)], len(cells), pins, wire))
        grouped.append(wire)
    literals = grouped

# Driver moved behind the XOR2
with open(good) as handle:
    text = handle.read()
match = re.search(r"^\s*(\w+)\s+%s\s*\((.*?)\);\n" % re.escape(driver), text, re.M | re.S)
if not match:
    sys.exit("no instance %s in %s" % (driver, good))
cell, body = match.groups()
output = re.search(r"\.(\w+)\(%s\)" % re.escape(net), body)
if not output:
    sys.exit("%s does not drive %s" % (driver, net))
moved = body.replace(output.group(0), ".%s(rare_any_hit)" % output.group(1), 1)
instance = " %s rare_driver (%s);\n" % (cell, moved)
wires.append("rare_any_hit")
cells.append(" XOR2xp5_ASAP7_75t_R %s (.A(rare_any_hit), .B(%s), .Y(%s));" % (driver, literals[0], net))
text = text[:match.start()] + instance + "\n".join(cells) + "\n" + text[match.end():]
declaration = re.search(r"^\s*wire %s;\n" % re.escape(net), text, re.M)
if not declaration:
    sys.exit("no wire %s in %s" % (net, good))
text = text[:declaration.end()] + "".join(" wire %s;\n" % wire for wire in wires) + text[declaration.end():]
with open(bad, "w") as handle:
    handle.write(text)
print("mutate: %s inverted where its %d source nets read %s (last source first), a pattern that none of the "
      "%d drawn patterns hits" % (net, len(bits), format(target, "0%db" % len(bits)), len(drawn)))
print("mutate: %s %s renamed rare_driver, XOR2xp5 %s added with %d term cells" % (cell, driver, driver, len(cells) - 1))
