# ==========================================================================
# mutate.py  One register of the lane 0 victim logic renamed
# ==========================================================================

# table_unit.lane0.way_staged[0]_reg feeds lane0.n_fix_staged_0. Under
# another name it draws other patterns, so the mapping must name it as a
# missing source rather than report no match.

import sys

REGISTER = "\\table_unit.lane0.way_staged[0]_reg "

good, bad = sys.argv[1:3]
with open(good) as handle:
    text = handle.read()
if text.count(REGISTER) != 1:
    sys.exit("%s appears %d times in %s" % (REGISTER.strip(), text.count(REGISTER), good))
text = text.replace(REGISTER, "\\table_unit.lane0.way_staged_0_reg ")
with open(bad, "w") as handle:
    handle.write(text)
print("mutate: %s renamed to table_unit.lane0.way_staged_0_reg" % REGISTER.strip())
