#!/usr/bin/env python3
# ==========================================================================
# timing_classes.py  Setup endpoints grouped by path class
# ==========================================================================

import argparse
import collections
import fnmatch
import re
import sys

# Path classes, first match wins. Each rule is a class name, endpoint
# patterns and startpoint patterns (either may be "*").
CLASSES = [
    ("hub side",                          ["config_unit/*", "ring_writer*", "reset_ctrl*"], ["*"]),
    ("ranker entries and gates",          ["sorter.ranker*"], ["*"]),
    ("hand-off slots",                    ["sorter.handoff*"], ["*"]),
    ("walker counts and visits",          ["table_unit.walker*"], ["*"]),
    ("walker counts and visits",          ["*"], ["table_unit.walker*"]),
    ("hash multiplier",                   ["front.hash_mult*"], ["*"]),
    ("hash stages",                       ["front.hash_unit*"], ["*"]),
    ("issue queue slots and entries",     ["front.queue*"], ["*"]),
    ("port registers and ready",          ["front.ingress*", "smp*"], ["*"]),
    ("victim choice and table write data", ["*/wd_in*", "*/ce_in", "*/we_in"], ["*"]),
    ("L2 way sums and forwarding",        ["table_unit.lane*way_sum*", "table_unit.lane*forward*"], ["*"]),
    ("other lane registers",              ["table_unit.lane*"], ["*"]),
    ("output ports",                      ["scan_out*", "hub_*", "smp*_ready"], ["*"]),
]


def classify(start, end):
    for name, ends, starts in CLASSES:
        if any(fnmatch.fnmatchcase(end, pattern) for pattern in ends) and \
           any(fnmatch.fnmatchcase(start, pattern) for pattern in starts):
            return name
    return None


# One path of report_checks -format full_clock_expanded: launch and capture
# clock arrival, stages, and the cell and wire delay of the data path. A
# line with a fanout is a cell output, one without it a cell input.
POINT = re.compile(r"^\s*(?:(\d+)\s+\S+\s+)?\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def path_summary(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M).group(1))
    launch_part, capture_part = block.split("data arrival time", 1)
    # A path from an input port has no launching clock pin; its data start
    # at the port
    launch = None
    started = False
    stages = cell = wire = 0.0
    for line in launch_part.splitlines():
        point = POINT.match(line)
        if not point:
            continue
        fanout, delay, time, pin, _ = point.groups()
        if not started:
            if pin.startswith(start + "/"):
                launch = float(time)
                started = True
            elif pin == start:
                started = True
            continue
        if fanout:
            stages += 1
            cell += float(delay)
        else:
            wire += float(delay)
    edge = float(re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)", capture_part, re.M).group(2))
    capture = None
    for line in capture_part.splitlines():
        point = POINT.match(line)
        if point and point.group(4).startswith(end + "/"):
            capture = float(point.group(3)) - edge
    if not started or capture is None:
        sys.exit("timing_classes: start or capture pin not found in the path from %s to %s" % (start, end))
    return slack, start, end, launch, capture, int(stages), cell, wire


def report_paths(path):
    with open(path) as report:
        blocks = report.read().split("Startpoint: ")[1:]
    if not blocks:
        sys.exit("timing_classes: no path in %s" % path)
    print()
    print("%4s %8s %8s %8s %6s %8s %8s  %s" % ("rank", "slack", "launch", "capture", "cells", "cell ps", "wire ps",
                                                 "start to end"))
    for rank, block in enumerate(blocks, start=1):
        slack, start, end, launch, capture, stages, cell, wire = path_summary("Startpoint: " + block)
        launch_text = "-" if launch is None else "%.1f" % launch
        print("%4d %8.1f %8s %8.1f %6d %8.1f %8.1f  %s to %s" % (rank, slack, launch_text, capture, stages, cell, wire,
                                                                start, end))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoints.tsv of timing_classes.tcl")
    parser.add_argument("--paths", help="worst_paths.rpt of timing_classes.tcl, summarised path by path")
    parser.add_argument("--unclassified", type=int, default=0,
                        help="endpoints that no rule may leave unclassified")
    arguments = parser.parse_args()

    rows = []
    with open(arguments.endpoints) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "clock", "start", "end"]:
            sys.exit("timing_classes: unexpected header %r" % header)
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit("timing_classes: line %d unparsed: %r" % (number, line))
            rows.append((float(fields[0]), fields[1], fields[2], fields[3]))

    groups = collections.OrderedDict((name, []) for name, _, _ in CLASSES)
    unclassified = []
    for slack, clock, start, end in rows:
        name = classify(start, end)
        if name is None:
            unclassified.append(end)
        else:
            groups[name].append((slack, clock, start, end))

    # TNS and the count take the failing endpoints alone
    def failing(members):
        return [member[0] for member in members if member[0] < 0]

    print("%-36s %9s %10s %8s  %s" % ("class", "WNS (ps)", "TNS (ns)", "failing", "worst endpoint (from)"))
    for name, members in groups.items():
        if not members:
            print("%-36s %9s %10s %8s  %s" % (name, "-", "-", "-", "none listed"))
            continue
        members.sort()
        worst = members[0]
        print("%-36s %9.1f %10.2f %8d  %s (from %s)" % (
            name, worst[0], sum(failing(members)) / 1000.0, len(failing(members)), worst[3], worst[2]))
    print("%-36s %9.1f %10.2f %8d" % ("all", min((row[0] for row in rows), default=0.0),
                                      sum(failing(rows)) / 1000.0, len(failing(rows))))
    if arguments.paths:
        report_paths(arguments.paths)
    if len(unclassified) > arguments.unclassified:
        sys.exit("timing_classes: %d endpoints match no class, first %s" % (len(unclassified), unclassified[0]))


if __name__ == "__main__":
    main()
