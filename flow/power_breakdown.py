#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py  Sign-off power by clock tree, unit and cell kind
# ==========================================================================

import argparse
import collections
import json
import math
import re
import statistics
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage", "total")
FIELDS = {"cell": 7, "clock": 10, "register": 5, "macro": 5, "clock_load": 5, "hold": 4}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

# Group totals are compared with the sign-off figures to 1 uW
FIGURE_TOLERANCE_MW = 1e-3


class Unusable(Exception):
    pass


def power():
    return dict.fromkeys(PARTS, 0.0)


def add(total, watts):
    for part in PARTS:
        total[part] += watts[part]


def milliwatts(watts):
    return [f"{1e3 * watts[part]:.3f}" for part in PARTS]


def difference(milliwatt):
    return f"{milliwatt:+.4f}" if abs(milliwatt) >= 5e-5 else "0.0000"


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return found.group(1) if found else "-"


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def stem_of(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise Unusable(f"{path} cannot be read ({error.strerror})")


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Unusable(f"{path} does not end in a newline, so it may be cut short")
    if not lines or lines[0].split("\t") != HEADER:
        raise Unusable(f"{path} line 1 is not the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Unusable(f"{path} line {number} is not parsed: {line[:80]!r}")
        if not all(math.isfinite(value) for value in values):
            raise Unusable(f"{path} line {number} has an undefined power: {line[:80]!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            raise Unusable(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            raise Unusable(f"{path} line {number} repeats instance {fields[0]}")
        rows[fields[0]] = {"cell": fields[1], **dict(zip(PARTS, values))}
    if not rows:
        raise Unusable(f"{path} holds no instance")
    return rows


def read_structure(path):
    records = collections.defaultdict(list)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if FIELDS.get(fields[0]) != len(fields):
            raise Unusable(f"{path} line {number} is not parsed: {line[:80]!r}")
        records[fields[0]].append(fields[1:])
    if not records["cell"]:
        raise Unusable(f"{path} holds no cell")
    return records


# The annotation script sets one array element per pin or port (toggles per
# second, then the share of time high) and ends in the loop that applies them.
def read_activity(path):
    rates = {}
    text = read_text(path)
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("set "):
            continue
        found = ACTIVITY.match(line)
        if not found:
            raise Unusable(f"{path} line {number} is not parsed: {line[:80]!r}")
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        try:
            rates[name] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            raise Unusable(f"{path} line {number} is not parsed: {line[:80]!r}")
    if not rates or "set_power_pin_activity" not in text:
        raise Unusable(f"{path} is no pin activity script")
    return rates


def read_figures(path):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (ValueError, KeyError, TypeError):
        raise Unusable(f"{path} holds no figures")
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unusable(f"{path} lacks the power figures {', '.join(missing)}, so its power check did not pass")
    return figures


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []

    def title(self, text):
        self.lines += ["", text, "-" * len(text)]

    def text(self, text):
        self.lines.append(text)

    # Text columns come first and are set flush left
    def table(self, header, rows, left=1):
        rows = [[str(value) for value in row] for row in rows]
        widths = [max(len(value) for value in column) for column in zip(header, *rows)]

        def line(values):
            return "  ".join(f"{value:<{width}}" if index < left else f"{value:>{width}}"
                             for index, (value, width) in enumerate(zip(values, widths))).rstrip()
        self.lines.append(line(header))
        self.lines.extend(line(row) for row in rows)


def sinks_figure(values):
    if not values:
        return ["-", "-"]
    return [f"{statistics.mean(values):.1f}", f"{min(values)}-{max(values)}"]


def pin_rate(rates, instance, pin):
    return rates.get(f"{instance.replace('/', '.')}.{pin}")


def analyse(structure, rows, rates, figures, report):
    failures = []
    cells = {fields[0]: fields for fields in structure["cell"]}
    power_of = {name: {part: rows[name][part] for part in PARTS} for name in rows}
    zero = power()

    def of(name):
        return power_of.get(name, zero)

    # ------------------------------------------------------------------
    # Instances against the database
    # ------------------------------------------------------------------

    only_table = sorted(rows.keys() - cells.keys())
    only_database = sorted(cells.keys() - rows.keys())
    if only_table:
        failures.append(f"{counted(len(only_table), 'instance')} of instances.tsv not in the database, "
                        f"first {only_table[0]}")
    if only_database:
        failures.append(f"{counted(len(only_database), 'instance')} of the database not in instances.tsv, "
                        f"first {only_database[0]}")
    other_master = sorted(name for name in rows.keys() & cells.keys() if rows[name]["cell"] != cells[name][1])
    if other_master:
        name = other_master[0]
        failures.append(f"{counted(len(other_master), 'instance')} with another master in instances.tsv, "
                        f"first {name} ({rows[name]['cell']}, database {cells[name][1]})")

    group_of = {name: fields[3] for name, fields in cells.items()}
    unit_of = {name: fields[4] for name, fields in cells.items()}

    # ------------------------------------------------------------------
    # 1. Clock network
    # ------------------------------------------------------------------

    tree = {}
    for name, master, domain, level, kind, gate, sinks, tree_loads, other_loads in structure["clock"]:
        sinks, tree_loads, other_loads = int(sinks), int(tree_loads), int(other_loads)
        if kind in ("buffer", "inverter") and sinks + tree_loads + other_loads == 0:
            kind = "load"
        tree[name] = {"master": master, "domain": domain, "level": int(level), "kind": kind, "gate": gate,
                      "sinks": sinks, "tree_loads": tree_loads, "other_loads": other_loads}
    for cell in tree.values():
        cell["delay"] = cell["kind"] == "buffer" and cell["sinks"] == 0 and cell["tree_loads"] == 1 \
            and cell["other_loads"] == 0
    domains = sorted({cell["domain"] for cell in tree.values()})
    kind_names = {"buffer": "buffers", "inverter": "inverters", "gate": "gates", "load": "dummy loads",
                  "other": "other"}

    report.title("1. Clock network")
    report.text("Cells of each tree by level. Level 1 is driven by the clock port. Sinks are register and")
    report.text("macro clock pins driven directly, counted over buffers and inverters. Power in mW.")
    report.text("")
    by_level = collections.defaultdict(lambda: {"kinds": collections.Counter(), "power": power(), "sinks": []})
    for name, cell in tree.items():
        entry = by_level[cell["domain"], cell["level"]]
        entry["kinds"][cell["kind"]] += 1
        add(entry["power"], of(name))
        if cell["kind"] in ("buffer", "inverter"):
            entry["sinks"].append(cell["sinks"])
    table = []
    for (domain, level), entry in sorted(by_level.items()):
        kinds = entry["kinds"]
        table.append([domain, level, kinds["buffer"], kinds["inverter"], kinds["gate"], kinds["load"],
                      *milliwatts(entry["power"]), *sinks_figure(entry["sinks"])])
    report.table(["domain", "level", "buffers", "inverters", "gates", "loads", "internal", "switching",
                  "leakage", "total", "sinks/buf", "range"], table)

    report.text("")
    report.text("Cells by kind and threshold flavour.")
    report.text("")
    by_kind = collections.defaultdict(lambda: {"count": 0, "power": power(), "sinks": []})
    for name, cell in tree.items():
        entry = by_kind[cell["domain"], kind_names[cell["kind"]], stem_of(cell["master"]), vt_of(cell["master"])]
        entry["count"] += 1
        add(entry["power"], of(name))
        entry["sinks"].append(cell["sinks"])
    table = [[domain, kind, stem, vt, entry["count"], *milliwatts(entry["power"]), *sinks_figure(entry["sinks"])]
             for (domain, kind, stem, vt), entry in sorted(by_kind.items())]
    report.table(["domain", "kind", "cell", "VT", "count", "internal", "switching", "leakage", "total",
                  "sinks/cell", "range"], table, left=4)

    report.text("")
    report.text("Buffers by place in the tree. A delay buffer drives exactly one other tree cell and")
    report.text("nothing else, so it is a chain element.")
    report.text("")
    table = []
    for domain in domains:
        roles = collections.defaultdict(lambda: {"count": 0, "power": power()})
        for name, cell in tree.items():
            if cell["domain"] != domain:
                continue
            place = "behind a gate" if cell["gate"] != "-" else "free tree"
            role = {"gate": "clock gates", "load": "dummy loads", "other": "other cells"}.get(cell["kind"])
            if role is None:
                role = f"{kind_names[cell['kind']]}, {place}"
            for key in [role] + ([f"  of which delay, {place}"] if cell["delay"] else []):
                roles[key]["count"] += 1
                add(roles[key]["power"], of(name))
        order = ["buffers, free tree", "  of which delay, free tree", "buffers, behind a gate",
                 "  of which delay, behind a gate", "inverters, free tree", "inverters, behind a gate",
                 "clock gates", "dummy loads", "other cells"]
        for role in order:
            if role in roles or "buffers" in role or "delay" in role:
                table.append([domain, role, roles[role]["count"], *milliwatts(roles[role]["power"])])
    report.table(["domain", "place", "count", "internal", "switching", "leakage", "total"], table, left=2)

    clock_group = {name for name, group in group_of.items() if group == "clock"}
    off_tree = sorted(clock_group - tree.keys())
    not_clock = sorted(name for name in tree.keys() - clock_group if tree[name]["kind"] != "load")
    loads = structure["clock_load"]
    report.text("")
    if off_tree:
        total = power()
        for name in off_tree:
            add(total, of(name))
        report.text(f"{counted(len(off_tree), 'cell')} of the clock group on neither tree "
                    f"({total['total'] * 1e3:.3f} mW), first {off_tree[0]}.")
    if not_clock:
        report.text(f"{counted(len(not_clock), 'tree cell')} outside the clock group, first {not_clock[0]}.")
    if loads:
        report.text(f"{counted(len(loads), 'clock net load')} neither tree cell nor sink, "
                    f"first {loads[0][0]}/{loads[0][1]}.")
    dummy_in_other = sum(1 for name, cell in tree.items()
                         if cell["kind"] == "load" and group_of.get(name) != "clock")
    if dummy_in_other:
        report.text(f"{dummy_in_other} dummy loads fall in another group than clock, since their output is open.")
    report.text("The switching power of each port's own net is booked to no instance.")

    # ------------------------------------------------------------------
    # 2. Registers
    # ------------------------------------------------------------------

    registers = {name: {"pin": pin, "domain": domain, "gate": gate}
                 for name, pin, domain, gate in structure["register"]}
    sequential = sorted(name for name, group in group_of.items() if group == "sequential")
    report.title("2. Registers")
    report.text("The sequential group by unit and clock gating. A register is gated when a clock gate")
    report.text("lies on its clock path. Power in mW.")
    report.text("")
    by_unit = collections.defaultdict(lambda: {"count": 0, "power": power()})
    for name in sequential:
        register = registers.get(name)
        if register is None:
            state = "outside the trees"
        elif register["domain"] == "none":
            state = "unclocked"
        else:
            state = "gated" if register["gate"] != "-" else "ungated"
        entry = by_unit[unit_of[name], state]
        entry["count"] += 1
        add(entry["power"], of(name))
    table = [[unit, state, entry["count"], *milliwatts(entry["power"])]
             for (unit, state), entry in sorted(by_unit.items())]
    report.table(["unit", "clocking", "count", "internal", "switching", "leakage", "total"], table, left=2)

    clock_rate = {}
    for domain in domains:
        rate = rates.get(domain)
        if rate is None or rate[0] <= 0:
            failures.append(f"the activity gives no toggle rate for the clock port {domain}")
        else:
            clock_rate[domain] = rate[0]

    gates = sorted(name for name, cell in tree.items() if cell["kind"] == "gate")
    report.text("")
    report.text("Clock gates. ENA and SE are the share of time high. GCLK/CLK is the toggle rate of the")
    report.text("gated clock over that of the gate's input, which is the share of enabled cycles.")
    report.text("Registers and buffers count those whose nearest gate it is. Power in mW.")
    report.text("")
    behind = collections.defaultdict(lambda: {"registers": 0, "buffers": 0, "register_power": power(),
                                              "buffer_power": power()})
    for name, register in registers.items():
        if register["gate"] != "-":
            behind[register["gate"]]["registers"] += 1
            add(behind[register["gate"]]["register_power"], of(name))
    for name, cell in tree.items():
        if cell["gate"] != "-" and cell["kind"] != "gate":
            behind[cell["gate"]]["buffers"] += 1
            add(behind[cell["gate"]]["buffer_power"], of(name))
    missing = []
    table = []
    for name in gates:
        enable, test, gated, clock = (pin_rate(rates, name, pin) for pin in ("ENA", "SE", "GCLK", "CLK"))
        if None in (enable, test, gated, clock):
            missing.append(name)
        ratio = f"{100 * gated[0] / clock[0]:.1f}%" if gated and clock and clock[0] > 0 else "-"
        entry = behind[name]
        table.append([name, unit_of[name], tree[name]["domain"], entry["registers"], entry["buffers"],
                      f"{100 * enable[1]:.1f}%" if enable else "-", f"{100 * test[1]:.1f}%" if test else "-", ratio,
                      f"{1e3 * of(name)['total']:.3f}", f"{1e3 * entry['buffer_power']['total']:.3f}",
                      f"{1e3 * entry['register_power']['total']:.3f}"])
    report.table(["clock gate", "unit", "domain", "regs", "bufs", "ENA", "SE", "GCLK/CLK", "gate", "buffers",
                  "registers"], table, left=3)
    if missing:
        report.text(f"The activity lacks a pin of {len(missing)} clock gates, first {missing[0]}.")

    report.text("")
    report.text("Ungated registers by unit. The D toggle rate per clock cycle is a proxy for the load")
    report.text("rate, since a register that loads an unchanged value shows no D toggle. Idle is the")
    report.text("share of registers whose D never toggles in the workload.")
    report.text("")
    ungated = collections.defaultdict(list)
    no_data = []
    for name in sequential:
        register = registers.get(name)
        if register is None or register["domain"] == "none" or register["gate"] != "-":
            continue
        data = pin_rate(rates, name, "D")
        clock = pin_rate(rates, name, register["pin"]) or (clock_rate.get(register["domain"]), 0)
        if data is None or not clock[0]:
            no_data.append(name)
            continue
        ungated[unit_of[name], register["domain"]].append(2 * data[0] / clock[0])
    table = [[unit, domain, len(values), f"{statistics.mean(values):.4f}", f"{max(values):.4f}",
              f"{100 * sum(1 for value in values if value == 0) / len(values):.1f}%"]
             for (unit, domain), values in sorted(ungated.items())]
    report.table(["unit", "domain", "count", "D/cycle", "max", "idle"], table, left=2)
    if no_data:
        report.text(f"{len(no_data)} ungated registers have no D or clock activity, first {no_data[0]}.")

    # ------------------------------------------------------------------
    # 3. Hold cells
    # ------------------------------------------------------------------

    report.title("3. Hold cells")
    report.text("Buffers that hold repair named (hold*) and delay cells (HB*). A scan hop is a run of")
    report.text("such buffers from a register's Q or QN to a scan flop's SI pin and nothing else.")
    report.text("Area in um2, power in mW.")
    report.text("")
    by_path = collections.defaultdict(lambda: {"count": 0, "area": 0.0, "power": power()})
    for name, master, kind in structure["hold"]:
        for key in [(kind, stem_of(master)), (kind, "all"), ("all", "all")]:
            entry = by_path[key]
            entry["count"] += 1
            entry["area"] += float(cells[name][2])
            add(entry["power"], of(name))
    table = [[kind, stem, entry["count"], f"{entry['area']:.1f}", *milliwatts(entry["power"])]
             for (kind, stem), entry in sorted(by_path.items(), key=lambda item: (item[0][0] == "all", item[0]))]
    report.table(["path", "cell", "count", "area", "internal", "switching", "leakage", "total"], table, left=2)

    # ------------------------------------------------------------------
    # 4. Combinational power and leakage
    # ------------------------------------------------------------------

    report.title("4. Combinational power and leakage")
    report.text("The combinational group by unit. Cells without a unit in their name take the unit of")
    report.text("the nearest named cell that they feed (attributed). Power in mW.")
    report.text("")
    by_unit = collections.defaultdict(lambda: {"count": 0, "attributed": 0, "power": power()})
    for name, fields in cells.items():
        if fields[3] != "combinational":
            continue
        entry = by_unit[fields[4]]
        entry["count"] += 1
        entry["attributed"] += fields[5] != "name"
        add(entry["power"], of(name))
    table = [[unit, entry["count"], entry["attributed"], *milliwatts(entry["power"])]
             for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["power"]["total"])]
    report.table(["unit", "cells", "attributed", "internal", "switching", "leakage", "total"], table)

    report.text("")
    report.text("Leakage of the whole design by threshold flavour, with macros, fill and taps apart.")
    report.text("")
    by_vt = collections.defaultdict(lambda: [0, 0.0])
    for name, fields in cells.items():
        if fields[3] == "macro":
            flavour = "macro"
        elif fields[4] == "physical":
            flavour = "fill, taps"
        else:
            flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(vt_of(fields[1]), "other")
        by_vt[flavour][0] += 1
        by_vt[flavour][1] += of(name)["leakage"]
    leakage = sum(watts for _, watts in by_vt.values())
    table = [[flavour, by_vt[flavour][0], f"{1e3 * by_vt[flavour][1]:.3f}",
              f"{100 * by_vt[flavour][1] / leakage:.1f}%" if leakage else "-"]
             for flavour in ("RVT", "LVT", "SLVT", "other", "fill, taps", "macro") if flavour in by_vt]
    report.table(["flavour", "cells", "leakage", "share"], table)

    # ------------------------------------------------------------------
    # 5. Summary
    # ------------------------------------------------------------------

    report.title("5. Summary")
    report.text("Group totals from instances.tsv against the sign-off figures, in mW. Sign-off adds each")
    report.text("macro's stated power to the macro group, so that group is shown and not compared.")
    report.text("")
    groups = collections.defaultdict(lambda: {"count": 0, "power": power()})
    for name in rows:
        entry = groups[group_of.get(name, "unknown")]
        entry["count"] += 1
        add(entry["power"], of(name))
    logic = power()
    for group in ("clock", "sequential", "combinational"):
        add(logic, groups[group]["power"])
    whole = power()
    for row in rows.values():
        add(whole, row)
    summed = power()
    for entry in groups.values():
        add(summed, entry["power"])

    logic_figure = figures["power_mw"] - figures["macro_power_mw"]
    compared = [(group, groups[group]["count"], groups[group]["power"], figures[f"{group}_power_mw"])
                for group in ("clock", "sequential", "combinational")]
    compared.append(("logic", sum(count for _, count, _, _ in compared), logic, logic_figure))
    table = [[group, count, *milliwatts(watts), f"{figure:.3f}", difference(1e3 * watts["total"] - figure)]
             for group, count, watts, figure in compared]
    table.append(["macro", groups["macro"]["count"], *milliwatts(groups["macro"]["power"]),
                  f"{figures['macro_power_mw']:.3f}", "-"])
    if "unknown" in groups:
        table.append(["unknown", groups["unknown"]["count"], *milliwatts(groups["unknown"]["power"]), "-", "-"])
    table.append(["all groups", sum(entry["count"] for entry in groups.values()), *milliwatts(summed), "-",
                  difference(1e3 * (summed["total"] - whole["total"]))])
    table.append(["instances.tsv", len(rows), *milliwatts(whole), "-", "-"])
    table.append(["sign-off", "-", *(f"{figures[part + '_power_mw']:.3f}" for part in PARTS[:3]), "-", "-", "-"])
    report.table(["group", "cells", "internal", "switching", "leakage", "total", "sign-off", "difference"], table)

    for part in PARTS:
        if abs(summed[part] - whole[part]) * 1e3 > FIGURE_TOLERANCE_MW:
            failures.append(f"the groups' {part} power {1e3 * summed[part]:.4f} mW is not the rows' "
                            f"{1e3 * whole[part]:.4f} mW")
    for group, _, watts, figure in compared:
        if abs(1e3 * watts["total"] - figure) > FIGURE_TOLERANCE_MW:
            failures.append(f"{group} power {1e3 * watts['total']:.4f} mW differs from the sign-off "
                            f"figure {figure:.4f} mW")
    for part in PARTS[:3]:
        figure = figures[f"{part}_power_mw"]
        if abs(1e3 * whole[part] - figure) > FIGURE_TOLERANCE_MW:
            failures.append(f"{part} power {1e3 * whole[part]:.4f} mW differs from the sign-off "
                            f"figure {figure:.4f} mW")
    return failures


# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--structure", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    report = Report()
    report.text(f"Power of the sign-off run in {args.signoff}, cells from {args.structure}")
    try:
        structure = read_structure(args.structure)
        rows = read_instances(args.signoff / "power" / "instances.tsv")
        rates = read_activity(args.signoff / "activity" / "activity.tcl")
        figures = read_figures(args.signoff / "report.json")
        clocks = ", ".join(f"{port} toggles at {rates[port][0] / 2e6:.1f} MHz"
                           for port in ("clk_core", "clk_hub") if port in rates)
        report.text(f"Workload of {figures.get('workload_ns', 0):.0f} ns, in which {clocks}.")
        failures = analyse(structure, rows, rates, figures, report)
    except Unusable as error:
        failures = [str(error)]

    report.text("")
    for message in failures:
        report.text(f"power_breakdown: FAIL {message}")
    if failures:
        more = f"; {len(failures) - 1} more" if len(failures) > 1 else ""
        report.text(f"power_breakdown: FAILED ({failures[0]}{more})")
    else:
        report.text("power_breakdown: PASSED")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report.lines) + "\n")
    for line in report.lines:
        if line.startswith("power_breakdown: FAIL"):
            print(line)
    if not failures:
        print("power_breakdown: PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
