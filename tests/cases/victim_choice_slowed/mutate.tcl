# ==========================================================================
# mutate.tcl  Ten buffers ahead of a lane 0 chip enable
# ==========================================================================

# The chain adds about 150 ps at SS to the victim choice into way 2, so the
# victim path check must report it below its reserve.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set sink [[$block findInst {table_unit.lane0.way\[2\].ram.macro}] findITerm ce_in]
set location [[$sink getInst] getLocation]

for {set stage 0} {$stage < 10} {incr stage} {
  set buffer [odb::dbInst_create $block $master slowed_ce_$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block slowed_ce_net_$stage]
  [$buffer findITerm A] connect [$sink getNet]
  $sink disconnect
  $sink connect $net
  [$buffer findITerm Y] connect $net
}

write_db $::env(OUTPUT_DB)
