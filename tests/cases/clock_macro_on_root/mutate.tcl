# ==========================================================================
# mutate.tcl  One table macro clocked straight from the clk_core port
# ==========================================================================

# The clock pin of the first table macro leaves its own leaf buffer and
# goes back onto the clk_core root net, as the tree builder would have
# left it. The macro is then clocked some 300 ps ahead of the registers,
# so the clock check must report clk_core skew.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set root [$block findNet clk_core]
set pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    break
  }
}
if {$pin eq "" || $pin eq "NULL"} {
  error "no table macro clock pin found"
}

puts "[[$pin getInst] getName]/clk: [[$pin getNet] getName] to [$root getName]"
$pin disconnect
$pin connect $root

write_db $::env(OUTPUT_DB)
