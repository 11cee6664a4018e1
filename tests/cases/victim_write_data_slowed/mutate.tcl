# ==========================================================================
# mutate.tcl  Ten buffers ahead of a lane 0 table write data pin
# ==========================================================================

# The chain adds about 150 ps at SS to the staged fix-up and update paths
# into way 3's write data bit 27, which lie behind nets that A1 taps, so
# the victim path check must report the tapped net fan-out short.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set sink [[$block findInst {table_unit.lane0.way\[3\].ram.macro}] findITerm {wd_in[27]}]
set location [[$sink getInst] getLocation]

for {set stage 0} {$stage < 10} {incr stage} {
  set buffer [odb::dbInst_create $block $master slowed_wd_$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block slowed_wd_net_$stage]
  [$buffer findITerm A] connect [$sink getNet]
  $sink disconnect
  $sink connect $net
  [$buffer findITerm Y] connect $net
}

write_db $::env(OUTPUT_DB)
