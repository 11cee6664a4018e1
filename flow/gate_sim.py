# ==========================================================================
# gate_sim.py  Cell models, netlist reading and Icarus runs
# ==========================================================================

import glob
import os
import re
import subprocess

LIBERTY_NAMES = [
    "asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib",
    "asap7sc7p5t_AO_{vt}VT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}VT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.ports = []
        for match in PORT.finditer(body):
            direction, msb, lsb, name = match.groups()
            width = int(msb) - int(lsb) + 1 if msb is not None else 1
            self.ports.append((direction, name, width))
        self.instances = []
        for statement in body.split(";"):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "module"):
                continue
            cell, name, pins = match.groups()
            self.instances.append((cell, name.strip(), dict(PIN.findall(pins))))

    def cell_types(self):
        return sorted({cell for cell, _, _ in self.instances})


# --------------------------------------------------------------------------
# Scan chain tracing
# --------------------------------------------------------------------------

class ScanConnectivity:
    def __init__(self, netlist):
        self.loads = {}
        self.outputs = {}
        self.scan_flops = set()
        for cell, name, pins in netlist.instances:
            if cell.startswith("SDFH"):
                self.scan_flops.add(name)
                self.outputs[name] = pins.get("QN")
            elif re.match(r"(BUF|HB|INV)", cell):
                self.outputs[name] = pins.get("Y")
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((cell, name, pin))

    # Next scan load of a net, through buffers and inverters, with the
    # number of inversions on the way
    def next_links(self, net):
        links = []
        frontier = [(net, 0)]
        while frontier:
            net, inverted = frontier.pop()
            if re.match(r"scan_out\[\d+\]$", net):
                links.append(("port", net, inverted))
            for cell, name, pin in self.loads.get(net, []):
                if cell.startswith("SDFH") and pin == "SI":
                    links.append(("flop", name, inverted))
                elif pin == "A" and re.match(r"(BUF|HB)", cell):
                    frontier.append((self.outputs[name], inverted))
                elif pin == "A" and cell.startswith("INV"):
                    frontier.append((self.outputs[name], inverted ^ 1))
        return links

    def trace(self, chain):
        net = "scan_in[%d]" % chain
        flops = []
        seen = set()
        inversions = 0
        while True:
            links = self.next_links(net)
            if len(links) != 1:
                return flops, inversions, None, "net %s reaches %d scan loads" % (net, len(links))
            kind, name, inverted = links[0]
            inversions += inverted
            if kind == "port":
                return flops, inversions, name, None
            if name in seen:
                return flops, inversions, None, "loop at %s" % name
            seen.add(name)
            flops.append(name)
            inversions += 1
            net = self.outputs[name]


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

# Behavioural cells come from the Liberty functions. Yosys leaves out the
# clock gate, which has its own model under tb/cells, and the tap cells,
# which have no pins and get empty modules.
def write_cell_models(netlist, platform_dir, work_dir, extra_models):
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    reads = []
    for vt in ("R", "L", "SL"):
        for name in LIBERTY_NAMES:
            reads.append("read_liberty -ignore_miss_func " + os.path.join(lib_dir, name.format(vt=vt)))
    liberty_models = os.path.join(work_dir, "liberty_cells.v")
    script = "; ".join(reads + ["write_verilog -noattr " + liberty_models])
    subprocess.run(["yosys", "-q", "-p", script], check=True)

    defined = set()
    for path in [liberty_models] + extra_models:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    stubs = []
    missing = []
    for cell in netlist.cell_types():
        if cell in defined:
            continue
        if all(not pins for kind, _, pins in netlist.instances if kind == cell):
            stubs.append("module %s;\nendmodule\n" % cell)
        else:
            missing.append(cell)
    if missing:
        raise RuntimeError("no simulation model for " + " ".join(missing))
    stub_models = os.path.join(work_dir, "empty_cells.v")
    with open(stub_models, "w") as handle:
        handle.write("\n".join(stubs))
    return [liberty_models, stub_models] + extra_models


def project_models(root):
    return sorted(glob.glob(os.path.join(root, "macros", "*.v")) + glob.glob(os.path.join(root, "tb", "cells", "*.v")))


# --------------------------------------------------------------------------
# Testbench port hookup
# --------------------------------------------------------------------------

def dut_instance(netlist, signals):
    lines = []
    for direction, name, width in netlist.ports:
        lines.append("    .%s(%s)" % (name, signals.get(name, "%d'b0" % width if direction == "input" else name)))
    return "  pfu dut (\n" + ",\n".join(lines) + "\n  );\n"


def output_wires(netlist):
    wires = []
    for direction, name, width in netlist.ports:
        if direction == "output":
            wires.append("  wire [%d:0] %s;\n" % (width - 1, name))
    return "".join(wires)


# --------------------------------------------------------------------------
# Icarus
# --------------------------------------------------------------------------

def run_icarus(sources, top, work_dir, log_path):
    binary = os.path.abspath(os.path.join(work_dir, top + ".vvp"))
    with open(log_path, "w") as log:
        subprocess.run(["iverilog", "-g2005", "-s", top, "-o", binary] + sources,
                       stdout=log, stderr=subprocess.STDOUT, check=True)
        subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT, check=True, cwd=work_dir)
