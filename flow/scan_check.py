# ==========================================================================
# scan_check.py  Shift simulation through every scan chain
# ==========================================================================

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

SHIFT_PERIOD_PS = 10000


# --------------------------------------------------------------------------
# Chain list
# --------------------------------------------------------------------------

def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+(\d+)\s+flops\s+(\w+)", line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), match.group(3))
    return chains


# --------------------------------------------------------------------------
# Shift patterns
# --------------------------------------------------------------------------

# A walking one, an alternating run as long as the longest chain and a
# random tail. The one's place and the tail differ by chain, so that data
# that leaves at another chain's output is recognised.
def chain_pattern(chain, longest):
    walking = ["0"] * 64
    walking[4 + 6 * chain] = "1"
    alternating = ["01"[index % 2] for index in range(longest)]
    generator = random.Random(1000 + chain)
    tail = [str(generator.getrandbits(1)) for _ in range(128)]
    return "".join(walking + alternating + tail)


def complement(bits):
    return bits.translate(str.maketrans("01", "10"))


def write_bench(path, netlist, cycles):
    signals = {
        "clk_core": "clock",
        "clk_hub": "clock",
        "rst_core_n": "1'b1",
        "rst_hub_n": "1'b1",
        "scan_en": "1'b1",
        "scan_in": "scan_data",
    }
    with open(path, "w") as handle:
        handle.write("module scan_tb;\n")
        handle.write("  reg clock = 1'b0;\n  reg [8:0] scan_data = 9'b0;\n")
        handle.write("  reg [8:0] stream [0:%d];\n  integer cycle;\n  integer trace;\n" % (cycles - 1))
        handle.write(gate_sim.output_wires(netlist))
        handle.write(gate_sim.dut_instance(netlist, signals))
        handle.write("  always #%d clock = ~clock;\n" % (SHIFT_PERIOD_PS // 2))
        handle.write("  initial begin\n")
        handle.write("    $readmemb(\"stream.txt\", stream);\n    trace = $fopen(\"scan_out.txt\");\n")
        handle.write("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin\n" % cycles)
        handle.write("      @(negedge clock);\n      $fdisplay(trace, \"%b\", scan_out);\n")
        handle.write("      scan_data = stream[cycle];\n    end\n")
        handle.write("    $fclose(trace);\n    $finish;\n  end\nendmodule\n")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--root", default=".")
arguments = parser.parse_args()

started = time.time()
os.makedirs(arguments.work, exist_ok=True)
netlist = gate_sim.Netlist(arguments.netlist)
connectivity = gate_sim.ScanConnectivity(netlist)
expected = read_chain_file(arguments.chains)
chain_count = [width for direction, name, width in netlist.ports if name == "scan_in"][0]
longest = max(length for length, _ in expected.values())

patterns = {chain: chain_pattern(chain, longest) for chain in range(chain_count)}
pattern_length = len(patterns[0])
cycles = pattern_length + longest + 128
with open(os.path.join(arguments.work, "stream.txt"), "w") as handle:
    for cycle in range(cycles):
        word = ""
        for chain in reversed(range(chain_count)):
            word += patterns[chain][cycle] if cycle < pattern_length else "0"
        handle.write(word + "\n")

# Simulation
bench = os.path.join(arguments.work, "scan_tb.v")
write_bench(bench, netlist, cycles)
models = gate_sim.write_cell_models(netlist, os.environ["PLATFORM_DIR"], arguments.work,
                                    gate_sim.project_models(arguments.root))
gate_sim.run_icarus([bench, arguments.netlist] + models, "scan_tb", arguments.work,
                    os.path.join(arguments.work, "simulation.log"))
with open(os.path.join(arguments.work, "scan_out.txt")) as handle:
    samples = [line.strip() for line in handle if line.strip()]
if len(samples) != cycles:
    sys.exit("scan_check: FAIL simulation wrote %d of %d samples" % (len(samples), cycles))
outputs = {chain: "".join(sample[chain_count - 1 - chain] for sample in samples) for chain in range(chain_count)}

# Measured length and polarity: where the chain's own pattern appears at
# its output, plain or inverted, exactly once
rows = []
failures = []
traced_flops = set()
for chain in range(chain_count):
    length, clock = expected.get(chain, (None, "?"))
    flops, inversions, end_port, trace_error = connectivity.trace(chain)
    traced_flops.update(flops)
    found = []
    for polarity, bits in (("plain", patterns[chain]), ("inverted", complement(patterns[chain]))):
        position = outputs[chain].find(bits)
        while position >= 0:
            found.append((position, polarity))
            position = outputs[chain].find(bits, position + 1)
    reasons = []
    if trace_error:
        reasons.append(trace_error)
    elif end_port != "scan_out[%d]" % chain:
        reasons.append("ends at %s" % end_port)
    expected_polarity = "inverted" if inversions % 2 else "plain"
    if len(found) != 1:
        measured, polarity = "none", "-"
        others = [other for other in patterns if other != chain
                  and (patterns[other] in outputs[chain] or complement(patterns[other]) in outputs[chain])]
        reasons.append("own pattern found %d times at the output" % len(found))
        if others:
            reasons.append("carries the pattern of chain %s" % ",".join(map(str, others)))
    else:
        measured, polarity = found[0]
        if measured != length:
            reasons.append("measured length %d, scan_chains.txt %s" % (measured, length))
        if measured != len(flops):
            reasons.append("measured length %d, traced %d flops" % (measured, len(flops)))
        if not trace_error and polarity != expected_polarity:
            reasons.append("output %s, %d inversions traced" % (polarity, inversions))
    rows.append((chain, clock, length, len(flops), inversions, measured, polarity, "FAIL" if reasons else "PASS"))
    for reason in reasons:
        failures.append("FAIL chain %d %s" % (chain, reason))

unchained = connectivity.scan_flops - traced_flops
if unchained:
    failures.append("FAIL %d scan flops on no chain" % len(unchained))

# Report
lines = ["Scan shift simulation of %s" % arguments.netlist,
         "shift period %d ps on both clocks, scan_en 1, %d cycles, pattern of %d bits per chain"
         % (SHIFT_PERIOD_PS, cycles, pattern_length),
         "",
         "%-6s %-9s %9s %7s %11s %9s %9s %7s" % ("chain", "clock", "expected", "traced", "inversions",
                                                 "measured", "output", "result")]
for row in rows:
    lines.append("%-6d %-9s %9s %7d %11d %9s %9s %7s" % row)
lines.append("")
lines.append("scan flops %d, on chains %d" % (len(connectivity.scan_flops), len(traced_flops & connectivity.scan_flops)))
plain_flops = {}
for cell, name, pins in netlist.instances:
    if cell.startswith("DFF") or cell.startswith("DH") or cell.startswith("DL"):
        plain_flops[cell] = plain_flops.get(cell, 0) + 1
for cell, count in sorted(plain_flops.items()):
    lines.append("not scannable: %d %s" % (count, cell))
lines += ["scan_check: " + failure for failure in failures]
lines.append("scan_check: %s (%.0f s)" % ("FAILED" if failures else "PASSED", time.time() - started))
os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
