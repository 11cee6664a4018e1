# ==========================================================================
# xprop_check.py  Unknown-state simulation through both resets
# ==========================================================================

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

CORE_PERIOD_PS = 1176
HUB_PERIOD_PS = 1000
RESET_CORE_CYCLES = 8
RUN_CORE_CYCLES = 600
EARLY_SAMPLE_PS = 100
CORE_OUTPUTS = ["smp0_ready", "smp1_ready", "smp2_ready", "smp3_ready"]
HUB_OUTPUTS = ["hub_tx_valid", "hub_rx_credit"]


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

# Both resets are held low with both clocks running, then released between
# edges. The hub side grants eight outbound credits once it has seen the
# first inbound credit, then reads RING_SIZE and CTRL and sets CTRL.ENABLE.
# The responses are flits, so hub_tx_kind and hub_tx_index are seen while
# valid, and ready rises once the reset sweep has ended.
def write_bench(path, netlist):
    release_ps = RESET_CORE_CYCLES * CORE_PERIOD_PS + 300
    end_ps = release_ps + RUN_CORE_CYCLES * CORE_PERIOD_PS
    signals = {
        "clk_core": "clk_core",
        "clk_hub": "clk_hub",
        "rst_core_n": "reset_n",
        "rst_hub_n": "reset_n",
        "scan_en": "1'b0",
        "hub_tx_credit": "tx_credit",
        "hub_rx_valid": "rx_valid",
        "hub_rx_data": "rx_data",
    }
    text = """module xprop_tb;
  reg clk_core = 1'b0;
  reg clk_hub = 1'b0;
  reg reset_n = 1'b0;
  reg released = 1'b0;
  reg tx_credit = 1'b0;
  reg rx_valid = 1'b0;
  reg [127:0] rx_data = 128'b0;
  integer hub_cycle = 0;
  integer first_credit = -1;
  integer trace;
%s%s
  always #%d clk_core = ~clk_core;
  always #%d clk_hub = ~clk_hub;

  task sample_core;
    $fdisplay(trace, "core %%0t %%b %%b%%b%%b%%b", $time, released, smp0_ready, smp1_ready, smp2_ready, smp3_ready);
  endtask

  task sample_hub;
    $fdisplay(trace, "hub %%0t %%b %%b %%b %%b %%b %%h", $time, released, hub_tx_valid, hub_rx_credit, hub_tx_kind, hub_tx_index, hub_tx_data[15:0]);
  endtask

  // The outputs clear as soon as the resets fall, so the first samples come
  // ahead of any clock edge. Without them a lost asynchronous clear goes
  // unseen, since the flop then takes a known value at the first edge.
  initial begin
    trace = $fopen("xprop_trace.txt");
    #%d;
    sample_core;
    sample_hub;
    #%d reset_n = 1'b1;
    released = 1'b1;
    #%d $fclose(trace);
    $finish;
  end

  // Samples in the middle of each domain's cycle
  always @(negedge clk_core) begin
    sample_core;
  end

  always @(negedge clk_hub) begin
    sample_hub;
  end

  // Hub side, driven away from the edges
  always @(negedge clk_hub) begin
    hub_cycle = hub_cycle + 1;
    tx_credit = 1'b0;
    rx_valid = 1'b0;
    rx_data = 128'b0;
    if (released && first_credit < 0 && hub_rx_credit === 1'b1) begin
      first_credit = hub_cycle;
    end
    if (first_credit >= 0 && hub_cycle > first_credit && hub_cycle <= first_credit + 8) begin
      tx_credit = 1'b1;
    end
    if (first_credit >= 0 && hub_cycle == first_credit + 12) begin
      rx_valid = 1'b1;
      rx_data[1:0] = 2'd1;
      rx_data[15:8] = 8'h5a;
      rx_data[23:16] = 8'h10;
    end
    if (first_credit >= 0 && hub_cycle == first_credit + 13) begin
      rx_valid = 1'b1;
      rx_data[1:0] = 2'd1;
      rx_data[15:8] = 8'h33;
      rx_data[23:16] = 8'h00;
    end
    if (first_credit >= 0 && hub_cycle == first_credit + 14) begin
      rx_valid = 1'b1;
      rx_data[1:0] = 2'd2;
      rx_data[15:8] = 8'h34;
      rx_data[23:16] = 8'h00;
      rx_data[64] = 1'b1;
    end
  end
endmodule
""" % (gate_sim.output_wires(netlist), gate_sim.dut_instance(netlist, signals),
       CORE_PERIOD_PS // 2, HUB_PERIOD_PS // 2, EARLY_SAMPLE_PS, release_ps - EARLY_SAMPLE_PS, end_ps - release_ps)
    with open(path, "w") as handle:
        handle.write(text)
    return release_ps


def unknown(bits):
    return any(bit not in "01" for bit in bits)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--root", default=".")
arguments = parser.parse_args()

started = time.time()
os.makedirs(arguments.work, exist_ok=True)
netlist = gate_sim.Netlist(arguments.netlist)
bench = os.path.join(arguments.work, "xprop_tb.v")
release_ps = write_bench(bench, netlist)
models = gate_sim.write_cell_models(netlist, os.environ["PLATFORM_DIR"], arguments.work,
                                    gate_sim.project_models(arguments.root))
gate_sim.run_icarus([bench, arguments.netlist] + models, "xprop_tb", arguments.work,
                    os.path.join(arguments.work, "simulation.log"))

# Unknown samples per output, in reset and after release
names = CORE_OUTPUTS + HUB_OUTPUTS + ["hub_tx_kind", "hub_tx_index"]
counts = {name: {"samples": 0, "in_reset": 0, "after": 0, "first": None, "last": None} for name in names}
flits = 0
responses = []

def record(name, bits, stamp, after):
    entry = counts[name]
    entry["samples"] += 1
    entry["last"] = bits
    if unknown(bits):
        entry["after" if after else "in_reset"] += 1
        if entry["first"] is None:
            entry["first"] = stamp

with open(os.path.join(arguments.work, "xprop_trace.txt")) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        stamp, after = int(fields[1]), fields[2] == "1"
        if fields[0] == "core":
            for index, name in enumerate(CORE_OUTPUTS):
                record(name, fields[3][index], stamp, after)
        else:
            valid, credit, kind, index, data = fields[3:8]
            record("hub_tx_valid", valid, stamp, after)
            record("hub_rx_credit", credit, stamp, after)
            if valid == "1":
                flits += 1
                record("hub_tx_kind", kind, stamp, after)
                record("hub_tx_index", index, stamp, after)
                responses.append("%s ps kind %s index %s data[15:0] %s" % (stamp, kind, index, data))

failures = []
rows = []
for name in names:
    entry = counts[name]
    unknown_samples = entry["in_reset"] + entry["after"]
    if name in ("hub_tx_kind", "hub_tx_index") and entry["samples"] == 0:
        failures.append("FAIL %s never seen with hub_tx_valid 1" % name)
        result = "FAIL"
    elif unknown_samples:
        failures.append("FAIL %s unknown in %d samples from %s ps" % (name, unknown_samples, entry["first"]))
        result = "FAIL"
    else:
        result = "PASS"
    rows.append((name, entry["samples"], entry["in_reset"], entry["after"], entry["last"] or "-", result))

# Report
lines = ["Unknown-state simulation of %s" % arguments.netlist,
         "clk_core %d ps, clk_hub %d ps, scan_en 0, flops start unknown" % (CORE_PERIOD_PS, HUB_PERIOD_PS),
         "both resets low until %d ps (%d core cycles), then %d core cycles" % (release_ps, RESET_CORE_CYCLES, RUN_CORE_CYCLES),
         "outputs sampled at %d ps, before the first clock edge, and in the middle of every cycle" % EARLY_SAMPLE_PS,
         "hub_tx_kind and hub_tx_index are sampled only while hub_tx_valid is 1",
         "",
         "%-14s %8s %11s %16s %13s %7s" % ("output", "samples", "X in reset", "X after release", "last", "result")]
for row in rows:
    lines.append("%-14s %8d %11d %16d %13s %7s" % row)
lines.append("")
lines.append("flits sent: %d" % flits)
lines += ["  " + response for response in responses[:8]]
lines += ["xprop_check: " + failure for failure in failures]
lines.append("xprop_check: %s (%.0f s)" % ("FAILED" if failures else "PASSED", time.time() - started))
os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
