#!/usr/bin/env python3
# ==========================================================================
# mutate.py  Two neighbouring sampler pins trade places
# ==========================================================================

import sys

with open(sys.argv[1]) as handle:
    lines = handle.readlines()
rows = [index for index, line in enumerate(lines) if "\tsmp1_record[4]\t" in line or "\tsmp1_record[5]\t" in line]
first, second = (lines[index].split("\t") for index in rows)
first[2], second[2] = second[2], first[2]
lines[rows[0]] = "\t".join(first)
lines[rows[1]] = "\t".join(second)
with open(sys.argv[2], "w") as handle:
    handle.writelines(lines)
