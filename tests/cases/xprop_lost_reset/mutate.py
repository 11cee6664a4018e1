# ==========================================================================
# mutate.py  Output flop of hub_tx_valid without its reset
# ==========================================================================

# The asynchronous clear of the hub_tx_valid register is tied inactive. The
# flop then keeps its unknown start value until the first clk_hub edge
# loads it from reset logic, so only the check's sample ahead of that edge
# sees it. The unknown-state check must report hub_tx_valid.

import sys

FLOP = "\\ring_writer/hub_tx_valid_reg"

good, bad = sys.argv[1:3]
with open(good) as handle:
    text = handle.read()
start = text.index(" %s " % FLOP)
end = text.index(";", start)
statement = text[start:end]
clear = statement.index(".RESETN(")
cut = statement[:clear] + ".RESETN(1'b1)" + statement[statement.index(")", clear) + 1:]
text = text[:start] + cut + text[end:]
with open(bad, "w") as handle:
    handle.write(text)
print("tied RESETN of %s high" % FLOP)
