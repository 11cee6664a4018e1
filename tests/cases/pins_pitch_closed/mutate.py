#!/usr/bin/env python3
# ==========================================================================
# mutate.py  One hub pin moved to 0.096 um from its neighbour
# ==========================================================================

import sys

with open(sys.argv[1]) as handle:
    lines = handle.readlines()
rows = [index for index, line in enumerate(lines) if "\thub_rx_data[10]\t" in line or "\thub_rx_data[11]\t" in line]
first, second = (lines[index].split("\t") for index in rows)
low, high = sorted((first, second), key=lambda fields: float(fields[5]))
high[5] = f"{float(low[5]) + 0.096:.3f}"
lines[rows[0]] = "\t".join(first)
lines[rows[1]] = "\t".join(second)
with open(sys.argv[2], "w") as handle:
    handle.writelines(lines)
