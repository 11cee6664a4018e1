# ==========================================================================
# map_nets.py  A1 ECO nets found by function in another netlist
# ==========================================================================

import argparse
import collections
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys

LIBERTY_GROUPS = [
    "asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib",
    "asap7sc7p5t_AO_{vt}VT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}VT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
]
MACRO_LIBERTY = ["fakeram_256x64.lib", "fakeregfile_64x64.lib"]
VTS = ("R", "L", "SL")

# Instances without connections (fill, tap) have no Liberty view here
PINLESS = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(\s*\)\s*;\s*$")

# Buffers and inverters are followed this far back to find the net that
# a copy was taken from
COPY_DEPTH = 6

EXHAUSTIVE_SOURCES = 16
CHECK_WORDS = 64

# Every match is proved by SAT over the Liberty functions as Yosys reads
# them. Only the combinational groups are read, because Yosys rejects the
# clock gates of the sequential group.
PROOF_GROUPS = [group for group in LIBERTY_GROUPS if "_SEQ_" not in group]
PROOF_SECONDS = 60
PROOF_RUN_SECONDS = 900


# --------------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|bus|ff|latch|statetable)\s*\(\s*([^)]*?)\s*\)\s*\{"
    r"|\b(function|next_state|data_in)\s*:\s*\"([^\"]*)\"")


def read_liberty_functions(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value = match.groups()
        if group == "cell":
            name = argument.strip('"')
            cell = {"functions": {}, "state": None, "kind": None} if name in wanted else None
            if cell is not None:
                cells[name] = cell
            pin = None
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            pin = argument.strip('"')
        elif group in ("ff", "latch", "statetable"):
            cell["kind"] = group
            cell["state"] = [part.strip().strip('"') for part in argument.split(",")]
            pin = None
        elif attribute == "function" and pin is not None:
            cell["functions"][pin] = value
        elif attribute in ("next_state", "data_in"):
            cell["next_state"] = value
    return cells


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


# Liberty function as Python over pattern words
class Expression:
    def __init__(self, text):
        self.tokens = []
        for name, constant, operator in EXPRESSION_TOKEN.findall(text):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", constant))
            elif operator.strip():
                self.tokens.append(("op", operator))
        self.position = 0
        self.names = []
        self.python = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("unparsed function %r" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return "(mask ^ %s)" % self.parse_unary()
        kind, value = self.take()
        if kind == "name":
            if value not in self.names:
                self.names.append(value)
            result = "v%d" % self.names.index(value)
        elif kind == "const":
            result = "mask" if value == "1" else "0"
        elif (kind, value) == ("op", "("):
            result = self.parse_or()
            if self.take() != ("op", ")"):
                raise ValueError("unbalanced parenthesis")
        else:
            raise ValueError("unexpected %r" % (value,))
        while self.peek() == ("op", "'"):
            self.take()
            result = "(mask ^ %s)" % result
        return result

    def compile(self, names):
        arguments = ", ".join("v%d" % index for index in range(len(self.names)))
        function = eval("lambda mask, %s: %s" % (arguments, self.python) if arguments
                        else "lambda mask: %s" % self.python)
        return function, [names.index(name) if name in names else None for name in self.names]


# Outputs by kind: comb, state (flop or latch) or source
class CellModel:
    def __init__(self, name, inputs, outputs, liberty):
        self.name = name
        self.inputs = inputs
        self.outputs = {}
        self.buffer = self.inverter = False
        if liberty is None:
            for pin in outputs:
                self.outputs[pin] = ("source", None)
            return
        state = liberty["state"] if liberty["kind"] in ("ff", "latch") else []
        next_state = None
        if state and liberty.get("next_state"):
            expression = Expression(liberty["next_state"])
            next_state = expression.compile(inputs)
        for pin in outputs:
            text = liberty["functions"].get(pin)
            if text is None:
                self.outputs[pin] = ("source", None)
                continue
            expression = Expression(text)
            if all(name in inputs for name in expression.names):
                self.outputs[pin] = ("comb", expression.compile(inputs))
            elif next_state and all(name in state for name in expression.names):
                self.outputs[pin] = ("state", (expression.compile(state), next_state))
            else:
                self.outputs[pin] = ("source", None)
        if len(inputs) == 1 and len(outputs) == 1:
            text = liberty["functions"].get(outputs[0], "").replace(" ", "")
            self.buffer = text == inputs[0]
            self.inverter = text in ("!" + inputs[0], inputs[0] + "'", "(!%s)" % inputs[0])


def liberty_files(platform_dir, vts):
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    files = [os.path.join(lib_dir, group.format(vt=vt)) for vt in vts for group in LIBERTY_GROUPS]
    return files, [os.path.join(lib_dir, name) for name in MACRO_LIBERTY]


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def flatten(netlist, work_dir, label, cell_libs, macro_libs):
    filtered = os.path.join(work_dir, label + ".v")
    dropped = 0
    with open(netlist) as source, open(filtered, "w") as target:
        for line in source:
            if PINLESS.match(line):
                dropped += 1
                continue
            target.write(line)
    output = os.path.join(work_dir, label + ".json")
    reads = ["read_liberty -lib -overwrite " + path for path in cell_libs + macro_libs]
    script = "; ".join(reads + ["read_verilog " + filtered, "hierarchy -check -top pfu", "flatten",
                                "write_json " + output])
    log = os.path.join(work_dir, label + ".yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError("yosys could not flatten %s (see %s)" % (netlist, log))
    with open(output) as handle:
        return json.load(handle)["modules"], dropped


def hierarchical_name(name, attributes):
    if "hdlname" in attributes:
        return "/".join(attributes["hdlname"].split(" "))
    return name


# Database name in Tcl form
def tcl_name(name, bus_bit):
    if bus_bit:
        head, _, index = name.rpartition("[")
        text = head.replace("[", "\\[").replace("]", "\\]") + "[" + index
    else:
        text = name.replace("[", "\\[").replace("]", "\\]")
    return "{%s}" % text if "\\" in text else text


def short_cell(cell):
    return cell.replace("_ASAP7_75t", "")


def cell_family(cell):
    match = re.match(r"^(.*?)x[\dp]+[A-Za-z]*_ASAP7_75t_\w+$", cell)
    return match.group(1) if match else cell


class Design:
    def __init__(self, label, modules, models_for, words, seed):
        top = modules["pfu"]
        self.label = label
        self.mask = (1 << (64 * words)) - 1
        self.words = words
        self.seed = seed

        # Net names, shallowest first, which is the name that the database
        # gives a net crossing a module boundary
        self.names = collections.defaultdict(list)
        self.net_bits = {}
        for name, net in top["netnames"].items():
            if net.get("hide_name"):
                continue
            full = hierarchical_name(name, net.get("attributes", {}))
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if len(bits) > 1 or "offset" in net:
                    position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                    bit_name, bus_bit = "%s[%d]" % (full, position), True
                else:
                    bit_name, bus_bit = full, False
                if isinstance(bit, int):
                    self.names[bit].append((bit_name.count("/"), bit_name, bus_bit))
                    self.net_bits[bit_name] = bit
        for aliases in self.names.values():
            aliases.sort()

        # Cells, drivers and loads
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in top["cells"].items():
            if cell["type"].startswith("$"):
                continue
            model = models_for(cell["type"])
            full = hierarchical_name(name, cell.get("attributes", {}))
            self.cells[name] = (cell["type"], model, cell["connections"], full)
            for pin, bits in cell["connections"].items():
                direction = "output" if pin in model.outputs else "input" if pin in model.inputs else None
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise RuntimeError("%s: net bit %s has two drivers" % (label, self.bit_name(bit)))
                        self.driver[bit] = (name, pin, index)
                    elif direction == "input":
                        self.loads[bit].append((name, pin))
                    else:
                        raise RuntimeError("%s: pin %s of %s has no direction" % (label, pin, full))
        for port, entry in top["ports"].items():
            for index, bit in enumerate(entry["bits"]):
                if not isinstance(bit, int):
                    continue
                port_bit = "%s[%d]" % (port, index) if len(entry["bits"]) > 1 else port
                if entry["direction"] == "input":
                    self.driver[bit] = ("port", port_bit, 0)
                else:
                    self.loads[bit].append(("port", port_bit))
        self.values = {}

    def bit_name(self, bit):
        aliases = self.names.get(bit)
        return aliases[0][1] if aliases else "<bit %d>" % bit

    def tcl_net(self, bit):
        _, name, bus_bit = self.names[bit][0]
        return tcl_name(name, bus_bit)

    # One digest holds at most 64 bytes, so wider words are drawn from
    # numbered further digests
    def random(self, key, salt=0, words=None):
        size = 8 * (words or self.words)
        text = "%d:%d:%s" % (self.seed, salt, key)
        data = hashlib.blake2b(text.encode(), digest_size=min(size, 64)).digest()
        while len(data) < size:
            block = "%s:%d" % (text, len(data) // 64)
            data += hashlib.blake2b(block.encode(), digest_size=min(size - len(data), 64)).digest()
        return int.from_bytes(data, "little")

    # The source that a bit stands for, or None for a combinational output.
    # Registers are keyed by instance, ports and macro pins by their own
    # names, so that both netlists draw the same patterns for them. A
    # database netlist is flat with slashes in its names where synthesis
    # kept a module, so both separators are read as one.
    def source_key(self, bit):
        if bit not in self.driver:
            return "undriven " + self.bit_name(bit).replace("/", ".")
        cell, pin, index = self.driver[bit]
        if cell == "port":
            return "port " + pin
        _, model, connections, full = self.cells[cell]
        kind = model.outputs[pin][0]
        if kind == "comb":
            return None
        if kind == "state":
            return "state " + full.replace("/", ".")
        suffix = "[%d]" % index if len(connections[pin]) > 1 else ""
        return "pin %s:%s%s" % (full.replace("/", "."), pin, suffix)

    # Bit values in dependency order, without recursion
    def evaluate(self, starts, values, raw, mask):
        for start in starts:
            stack = [start]
            pending = set()
            while stack:
                bit = stack[-1]
                if bit in values:
                    stack.pop()
                    continue
                key = self.source_key(bit)
                if key is not None:
                    values[bit] = self.source_value(bit, key, raw(key), mask)
                    stack.pop()
                    continue
                cell, pin, _ = self.driver[bit]
                _, model, connections, full = self.cells[cell]
                function, positions = model.outputs[pin][1]
                inputs = [connections.get(model.inputs[position], ["x"])[0] if position is not None else "0"
                          for position in positions]
                waiting = [item for item in inputs if isinstance(item, int) and item not in values]
                if waiting:
                    if any(item in pending for item in waiting):
                        raise RuntimeError("%s: combinational loop through %s" % (self.label, full))
                    pending.add(bit)
                    stack.extend(waiting)
                    continue
                arguments = [values[item] if isinstance(item, int) else (mask if item == "1" else 0)
                             for item in inputs]
                values[bit] = function(mask, *arguments)
                pending.discard(bit)
                stack.pop()
        return values

    def evaluate_all(self):
        self.evaluate(list(self.driver) + list(self.loads), self.values, self.random, self.mask)

    # A flop output is derived from the value held from D, with scan
    # enable and scan input low in the next-state function
    def source_value(self, bit, key, state, mask):
        if not key.startswith("state "):
            return state
        cell, pin, _ = self.driver[bit]
        _, model, _, _ = self.cells[cell]
        (output, output_map), (next_state, next_map) = model.outputs[pin][1]
        arguments = [state if position is not None and model.inputs[position] == "D" else 0
                     for position in next_map]
        first = next_state(mask, *arguments)
        variables = [first, mask ^ first]
        return output(mask, *[variables[position] for position in output_map])

    # Sources of the fan-in cone
    def support(self, bit, within=None):
        sources = set()
        seen = set()
        stack = [bit]
        while stack:
            item = stack.pop()
            if not isinstance(item, int) or item in seen:
                continue
            seen.add(item)
            key = self.source_key(item)
            if key is not None:
                if within is not None and key not in within:
                    return None
                sources.add(key)
                continue
            cell, pin, _ = self.driver[item]
            _, model, connections, _ = self.cells[cell]
            for name in model.inputs:
                stack.extend(connections.get(name, []))
        return sources

    def all_sources(self):
        return {self.source_key(bit) for bit in self.values} - {None}

    def driver_instance(self, bit):
        cell, _, _ = self.driver.get(bit, (None, None, None))
        if cell is None or cell == "port":
            return None, None
        cell_type, _, _, full = self.cells[cell]
        return full, cell_type

    # Net that a buffered copy was taken from
    def origin(self, bit, signature):
        found = bit
        current, inversions = bit, 0
        for _ in range(COPY_DEPTH):
            cell, _, _ = self.driver.get(current, (None, None, None))
            if cell is None or cell == "port":
                break
            _, model, connections, _ = self.cells[cell]
            if not (model.buffer or model.inverter):
                break
            inversions += model.inverter
            current = connections.get(model.inputs[0], ["x"])[0]
            if not isinstance(current, int):
                break
            if inversions % 2 == 0 and self.values.get(current) == signature:
                found = current
        return found

    def direct_loads(self, bit):
        return [("port" if cell == "port" else self.cells[cell][0]) for cell, _ in self.loads.get(bit, [])]

    # What the loads make of the net, through buffers
    def load_keys(self, bit):
        keys = collections.Counter()
        stack = [bit]
        seen = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            for cell, pin in self.loads.get(item, []):
                if cell == "port":
                    keys["port " + pin] += 1
                    continue
                _, model, connections, full = self.cells[cell]
                if model.buffer:
                    stack.extend(connections.get(next(iter(model.outputs)), []))
                    continue
                outputs = [(name, kind) for name, (kind, _) in model.outputs.items()]
                if any(kind == "comb" for _, kind in outputs):
                    for name, kind in outputs:
                        if kind == "comb":
                            for output_bit in connections.get(name, []):
                                value = self.values.get(output_bit, 0)
                                if value not in (0, self.mask):
                                    keys["function %x" % value] += 1
                elif any(kind == "state" for _, kind in outputs):
                    keys["register %s:%s" % (full.replace("/", "."), pin)] += 1
                else:
                    keys["pin %s:%s" % (full.replace("/", "."), pin)] += 1
        return keys


def design_models(platform_dir, modules):
    used = collections.defaultdict(set)
    for cell in modules["pfu"]["cells"].values():
        match = re.search(r"_ASAP7_75t_(SL|R|L)$", cell["type"])
        if match:
            used[match.group(1)].add(cell["type"])
    liberty = {}
    for vt, cells in used.items():
        files, _ = liberty_files(platform_dir, [vt])
        for path in files:
            liberty.update(read_liberty_functions(path, cells))
        missing = cells - set(liberty)
        if missing:
            raise RuntimeError("no Liberty function for " + " ".join(sorted(missing)))
    models = {}

    # Pin directions come from the cell's view, because an instance lists
    # only its connected pins (a spare gate has no output net)
    def models_for(cell_type):
        if cell_type not in models:
            if cell_type not in modules:
                raise RuntimeError("no view of cell %s" % cell_type)
            directions = {pin: port["direction"] for pin, port in modules[cell_type]["ports"].items()}
            inputs = sorted(pin for pin, direction in directions.items() if direction == "input")
            outputs = sorted(pin for pin, direction in directions.items() if direction == "output")
            models[cell_type] = CellModel(cell_type, inputs, outputs, liberty.get(cell_type))
        return models[cell_type]
    return models_for


# --------------------------------------------------------------------------
# ECO table
# --------------------------------------------------------------------------

def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == "{":
            depth, end = 1, position + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                end += 1
            words.append(line[position + 1:end - 1])
            position = end
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    return words


def database_name(word):
    return re.sub(r"\\(.)", r"\1", word)


def tcl_block(path, opening):
    with open(path) as handle:
        text = handle.read()
    start = text.find(opening)
    if start < 0:
        raise RuntimeError("%s has no block '%s'" % (path, opening))
    lines = []
    for line in text[start + len(opening):].splitlines()[1:]:
        if line.strip().startswith("}"):
            return lines
        if line.strip():
            lines.append(line)
    raise RuntimeError("%s: block '%s' is not closed" % (path, opening))


def read_entries(eco_script, tap_script):
    entries = []
    for line in tcl_block(eco_script, "foreach {name net driver} {"):
        words = tcl_words(line)
        if len(words) != 3:
            raise RuntimeError("%s: unparsed table line: %s" % (eco_script, line.strip()))
        role, net, driver = words
        entries.append({"role": role, "net": database_name(net), "driver": database_name(driver), "taps": []})
    taps = collections.OrderedDict()
    for line in tcl_block(tap_script, "foreach {lane taps} {"):
        words = tcl_words(line)
        pairs = tcl_words(words[1]) if len(words) == 2 else []
        if not pairs or len(pairs) % 2:
            raise RuntimeError("%s: unparsed tap line: %s" % (tap_script, line.strip()))
        taps[words[0]] = []
        for net, driver in zip(pairs[::2], pairs[1::2]):
            matches = [entry for entry in entries if (entry["net"], entry["driver"]) == (database_name(net), database_name(driver))]
            if not matches:
                matches = [{"role": "tap.lane%s.%s" % (words[0], net), "net": database_name(net),
                            "driver": database_name(driver), "taps": []}]
                entries.extend(matches)
            matches[0]["taps"].append(words[0])
            taps[words[0]].append(matches[0])
    return entries, taps


# --------------------------------------------------------------------------
# Matching
# --------------------------------------------------------------------------

def overlap(old_keys, new_keys):
    common = sum((old_keys & new_keys).values())
    total = max(sum(old_keys.values()), sum(new_keys.values()), 1)
    return common / total


# Truth-table columns of count variables, one bit a pattern
def truth_patterns(count):
    size = 1 << count
    patterns = []
    for index in range(count):
        run = 1 << index
        value, width = ((1 << run) - 1) << run, 2 * run
        while width < size:
            value |= value << width
            width *= 2
        patterns.append(value)
    return patterns, (1 << size) - 1


# The candidates that compute the old net's function. A cone of at most
# EXHAUSTIVE_SOURCES sources is compared on every input pattern, a larger
# one on CHECK_WORDS further random words, and then only if it reads
# exactly the same sources. The chosen match is proved afterwards.
def equivalent(old, bit, support, new, candidates, inverse=False):
    keys = sorted(support)
    if len(keys) <= EXHAUSTIVE_SOURCES:
        patterns, mask = truth_patterns(len(keys))
        table = dict(zip(keys, patterns))
        raw = table.__getitem__
        method = "all %d patterns of %d sources" % (1 << len(keys), len(keys))
    else:
        mask = (1 << (64 * CHECK_WORDS)) - 1
        raw = lambda key: old.random(key, salt=1, words=CHECK_WORDS)
        method = "%d random patterns of %d sources" % (64 * CHECK_WORDS, len(keys))
    reference = old.evaluate([bit], {}, raw, mask)[bit] ^ (mask if inverse else 0)
    values = {}
    found = []
    for item in candidates:
        cone = new.support(item, within=support)
        if cone is None or (len(keys) > EXHAUSTIVE_SOURCES and cone != support):
            continue
        if new.evaluate([item], values, raw, mask)[item] == reference:
            found.append(item)
    return found, method


def map_entry(entry, old, new, new_sources, by_signature):
    net, driver = entry["net"], entry["driver"]
    bit = old.net_bits.get(net)
    if bit is None:
        return None, "net %s is not in the old netlist" % net
    old_driver, old_cell = old.driver_instance(bit)
    if old_driver != driver:
        return None, "net %s is driven by %s in the old netlist, the table gives %s" % (net, old_driver, driver)
    support = old.support(bit)
    if not support:
        return None, "net %s reads no source" % net
    missing = sorted(support - new_sources)
    if missing:
        shown = ", ".join(key.split(" ", 1)[1] for key in missing[:4])
        more = " and %d more" % (len(missing) - 4) if len(missing) > 4 else ""
        return None, "depends on sources missing in the new netlist: %s%s" % (shown, more)

    signature = old.values[bit]
    pool = [item for item in by_signature.get(signature, []) if new.driver_instance(item)[0] is not None]
    candidates, method = equivalent(old, bit, support, new, pool)
    if not candidates:
        inverse = [item for item in by_signature.get(old.mask ^ signature, [])
                   if new.driver_instance(item)[0] is not None]
        inverse, _ = equivalent(old, bit, support, new, inverse, inverse=True)
        hint = " (the inverse is on %s)" % new.bit_name(inverse[0]) if inverse else ""
        return None, "no net carries the function of %s%s" % (net, hint)

    # Candidates rank by the share of the old loads' functions that their
    # own loads compute, then by standing as the old net does at the root
    # of a buffer tree or below it, then by driver cell
    old_root = old.origin(bit, signature) == bit
    old_keys = old.load_keys(bit)
    scored = []
    for item in candidates:
        _, new_cell = new.driver_instance(item)
        new_keys = new.load_keys(item)
        score = overlap(old_keys, new_keys)
        root = new.origin(item, signature) == item
        rank = (score, root == old_root, cell_family(new_cell) == cell_family(old_cell), new_cell == old_cell,
                new.bit_name(item) == net)
        scored.append((rank, item, new_keys))
    scored.sort(key=lambda row: row[0], reverse=True)
    best_rank, best, best_keys = scored[0]

    # A net of the same function that is no buffered copy of the chosen
    # one, and that shares the old loads or ties with it, would change
    # the ECO
    origin = new.origin(best, signature)
    for rank, item, keys in scored[1:]:
        if new.origin(item, signature) in (origin, best) or origin == item:
            continue
        if overlap(old_keys, keys) > 0 or best_rank[0] == 0 or (rank[:4] == best_rank[:4] and keys != best_keys):
            return None, "ambiguous: %s (%d loads) and %s (%d loads) carry the function" % (
                new.bit_name(best), len(new.loads.get(best, [])), new.bit_name(item), len(new.loads.get(item, [])))

    new_driver, new_cell = new.driver_instance(best)
    return {
        "old_bit": bit,
        "support": support,
        "bit": best,
        "net": new.bit_name(best),
        "tcl_net": new.tcl_net(best),
        "driver": new_driver,
        "tcl_driver": tcl_name(new_driver, False),
        "old_cell": old_cell,
        "new_cell": new_cell,
        "old_loads": old.direct_loads(bit),
        "new_loads": new.direct_loads(best),
        "load_match": best_rank[0],
        "candidates": len(candidates),
        "method": method,
    }, None


def load_summary(loads):
    counts = collections.Counter(short_cell(cell) for cell in loads)
    return " ".join("%s*%d" % (cell, count) if count > 1 else cell for cell, count in sorted(counts.items()))


# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------

PROVED = "SAT proof finished - no model found: SUCCESS!"
DISPROVED = "SAT proof finished - model found: FAIL!"
COUNTEREXAMPLE = re.compile(r"^\s*\\in_s\s+\S+\s+\S+\s+([01]+)\s*$", re.M)


# Cone of bit as a module over the source vector s, in the order of keys.
# A register output is written as its state through the output function,
# so that Q in one netlist and QN in the other read the same source.
def cone_module(design, module, bit, keys):
    position = {key: index for index, key in enumerate(keys)}
    wires = set()
    drivers = set()
    body = []
    stack = [bit]
    while stack:
        item = stack.pop()
        if item in wires:
            continue
        wires.add(item)
        key = design.source_key(item)
        if key is not None:
            if key not in position:
                raise RuntimeError("%s: %s reads %s outside the matched sources" % (
                    design.label, design.bit_name(bit), key))
            source = "s[%d]" % position[key]
            values = (design.source_value(item, key, 0, 1), design.source_value(item, key, 1, 1))
            literal = {(0, 1): source, (1, 0): "~" + source, (0, 0): "1'b0", (1, 1): "1'b1"}[values]
            body.append("  assign n%d = %s;" % (item, literal))
            continue
        cell = design.driver[item][0]
        if cell in drivers:
            continue
        drivers.add(cell)
        cell_type, model, connections, _ = design.cells[cell]
        pins = []
        for pin in model.inputs:
            value = connections.get(pin, ["x"])[0]
            if isinstance(value, int):
                pins.append(".%s(n%d)" % (pin, value))
                stack.append(value)
            elif value in ("0", "1"):
                pins.append(".%s(1'b%s)" % (pin, value))
        for pin in model.outputs:
            value = connections.get(pin, ["x"])[0]
            if isinstance(value, int):
                pins.append(".%s(n%d)" % (pin, value))
                wires.add(value)
        body.append("  %s c%d (%s);" % (cell_type, len(drivers), ", ".join(pins)))

    names = ["n%d" % item for item in sorted(wires)]
    lines = ["module %s (input [%d:0] s, output y);" % (module, len(keys) - 1)]
    for start in range(0, len(names), 12):
        lines.append("  wire %s;" % ", ".join(names[start:start + 12]))
    lines.extend(body)
    lines.append("  assign y = n%d;" % bit)
    lines.append("endmodule")
    types = {design.cells[cell][0] for cell in drivers}
    return lines, len(drivers), types


# Old and new cone of every match in one miter each, all proved in one
# Yosys run. A proof counts only with its own SUCCESS line in its own log.
def prove(roles, results, old, new, work_dir, platform_dir):
    proof_dir = os.path.join(work_dir, "proof")
    os.makedirs(proof_dir, exist_ok=True)
    for name in os.listdir(proof_dir):
        os.remove(os.path.join(proof_dir, name))
    cones_path = os.path.join(proof_dir, "cones.v")
    script_path = os.path.join(proof_dir, "prove.ys")
    run_log = os.path.join(proof_dir, "prove.log")

    # Cones
    verilog, commands, types, sizes = [], [], set(), {}
    for index, role in enumerate(roles):
        result = results[role]
        keys = sorted(result["support"])
        verilog.append("// %s, old %s, new %s" % (role, old.bit_name(result["old_bit"]), new.bit_name(result["bit"])))
        verilog.extend("//   s[%d] %s" % (position, key) for position, key in enumerate(keys))
        old_lines, old_cells, old_types = cone_module(old, "old_%d" % index, result["old_bit"], keys)
        new_lines, new_cells, new_types = cone_module(new, "new_%d" % index, result["bit"], keys)
        verilog.extend(old_lines + new_lines + [""])
        types |= old_types | new_types
        sizes[role] = (old_cells, new_cells)
        commands.append("miter -equiv -flatten -make_assert old_%d new_%d miter_%d" % (index, index, index))
        commands.append("tee -q -o %s sat -prove-asserts -show-inputs -timeout %d miter_%d" % (
            os.path.join(proof_dir, "miter_%d.log" % index), PROOF_SECONDS, index))
    with open(cones_path, "w") as handle:
        handle.write("\n".join(verilog) + "\n")

    # Yosys run
    vts = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(SL|R|L)$", name) for name in types) if match})
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    reads = ["read_liberty " + os.path.join(lib_dir, group.format(vt=vt)) for vt in vts for group in PROOF_GROUPS]
    with open(script_path, "w") as handle:
        handle.write("\n".join(reads + ["read_verilog " + cones_path, "hierarchy -check"] + commands) + "\n")
    try:
        with open(run_log, "w") as handle:
            run = subprocess.run(["yosys", "-q", "-s", script_path], stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=PROOF_RUN_SECONDS)
        run_error = "yosys exited with %d" % run.returncode if run.returncode else None
    except subprocess.TimeoutExpired:
        run_error = "yosys took over %d s" % PROOF_RUN_SECONDS

    # Verdicts
    proved, failures = {}, []
    for index, role in enumerate(roles):
        result = results[role]
        log = os.path.join(proof_dir, "miter_%d.log" % index)
        text = ""
        if os.path.exists(log):
            with open(log) as handle:
                text = handle.read()
        if run_error:
            failures.append((role, "not proved, %s (see %s)" % (run_error, run_log)))
        elif PROVED in text and DISPROVED not in text:
            proved[role] = "proved on %d old and %d new cells" % sizes[role]
        elif DISPROVED in text:
            match = COUNTEREXAMPLE.search(text)
            pattern = " at s[%d:0] = %s" % (len(result["support"]) - 1, match.group(1)) if match else ""
            failures.append((role, "proof failed, %s differs from the old net%s (see %s)" % (
                result["net"], pattern, cones_path)))
        else:
            failures.append((role, "proof undecided (see %s)" % log))
    return proved, failures


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Find the A1 ECO's A0 nets in another netlist by function")
    parser.add_argument("--old", required=True, help="gate netlist that the table was written for")
    parser.add_argument("--new", required=True, help="gate netlist to map the table to")
    parser.add_argument("--eco", default="eco/a1/eco.tcl")
    parser.add_argument("--taps", default="flow/victim_paths.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--words", type=int, default=4, help="64-bit pattern words per net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    entries, taps = read_entries(args.eco, args.taps)
    cell_libs, macro_libs = liberty_files(args.platform, VTS)
    for path in cell_libs + macro_libs:
        if not os.path.exists(path):
            raise RuntimeError("Liberty file %s is missing" % path)

    lines = []
    designs = {}
    for label, path in (("old", args.old), ("new", args.new)):
        modules, dropped = flatten(path, args.work, label, cell_libs, macro_libs)
        design = Design(label, modules, design_models(args.platform, modules), args.words, args.seed)
        design.evaluate_all()
        designs[label] = design
        lines.append("map_nets: %s netlist %s, %d cells, %d net bits, %d pinless cells left out" % (
            label, path, len(design.cells), len(design.values), dropped))
    old, new = designs["old"], designs["new"]

    new_sources = new.all_sources()
    lost = old.all_sources() - new_sources
    shown = ", ".join(key.split(" ", 1)[1] for key in sorted(lost)[:3])
    lines.append("map_nets: %d sources of the old netlist are missing in the new one%s" % (
        len(lost), " (%s ...)" % shown if lost else ""))
    lines.append("")
    by_signature = collections.defaultdict(list)
    for bit, value in new.values.items():
        by_signature[value].append(bit)

    failures = []
    results = {}
    for entry in entries:
        result, error = map_entry(entry, old, new, new_sources, by_signature)
        if error:
            failures.append("map_nets: FAIL %s: %s" % (entry["role"], error))
            continue
        results[entry["role"]] = result
    chosen = collections.defaultdict(list)
    for role, result in results.items():
        chosen[result["bit"]].append(role)
    for bit, roles in chosen.items():
        if len(roles) > 1:
            failures.append("map_nets: FAIL %s: all map to %s" % (" and ".join(roles), new.bit_name(bit)))

    # Proof of every match
    proved = {}
    matched = [entry["role"] for entry in entries if entry["role"] in results]
    if matched:
        proved, disproved = prove(matched, results, old, new, args.work, args.platform)
        for role, error in disproved:
            failures.append("map_nets: FAIL %s: %s" % (role, error))
            del results[role]

    # Matches
    rows = [("role", "old net", "old driver", "old cell", "new net", "new driver", "new cell",
             "loads", "new", "match", "nets")]
    same = 0
    for entry in entries:
        result = results.get(entry["role"])
        if result is None:
            rows.append((entry["role"], entry["net"], entry["driver"], "", "no match", "", "", "", "", "", ""))
            continue
        same += (result["net"], result["driver"]) == (entry["net"], entry["driver"])
        rows.append((entry["role"], entry["net"], entry["driver"], short_cell(result["old_cell"]),
                     result["net"], result["driver"], short_cell(result["new_cell"]),
                     str(len(result["old_loads"])), str(len(result["new_loads"])),
                     "%.0f%%" % (100 * result["load_match"]), str(result["candidates"])))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        lines.append("  ".join(text.rjust(width) if column >= 7 else text.ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("")
    for entry in entries:
        result = results.get(entry["role"])
        if result is not None:
            lines.append("%s: checked on %s, %s" % (entry["role"], result["method"], proved[entry["role"]]))
            lines.append("  old loads %s" % load_summary(result["old_loads"]))
            lines.append("  new loads %s" % load_summary(result["new_loads"]))

    # New table in the scripts' form
    lines.append("")
    lines.append("A0 nets (eco/a1/eco.tcl)")
    table = [entry for entry in entries if not entry["role"].startswith("tap.")]
    role_width = max(len(entry["role"]) for entry in table)
    net_width = max([len(result["tcl_net"]) for result in results.values()] + [8])
    for entry in table:
        result = results.get(entry["role"])
        if result is None:
            lines.append("  # %s has no match" % entry["role"])
        else:
            lines.append("  %s  %s  %s" % (entry["role"].ljust(role_width), result["tcl_net"].ljust(net_width),
                                           result["tcl_driver"]))
    lines.append("")
    lines.append("Drop path taps (flow/victim_paths.tcl)")
    for lane, members in taps.items():
        pairs = []
        for entry in members:
            result = results.get(entry["role"])
            pairs.append("%s %s" % (result["tcl_net"], result["tcl_driver"]) if result else "? ?")
        lines.append("  %s {%s}" % (lane, " ".join(pairs)))
    lines.append("")
    lines.extend(failures)
    verdict = "map_nets: %s, %d of %d entries mapped, %d to the same net and driver names" % (
        "FAILED" if failures else "PASSED", len(results), len(entries), same)
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, ValueError, OSError) as error:
        print("map_nets: FAIL %s" % error)
        sys.exit(1)
