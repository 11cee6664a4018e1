# ==========================================================================
# mutate.tcl  Buffer chain ahead of a lane 0 drop tap
# ==========================================================================

# Thirty buffers on every input of the gate that drives lane 0's update
# net delay the tap by about 450 ps at SS, so the lane 0 drop budget must
# fall below the reserve.

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set driver [$block findInst _22098_]
set location [$driver getLocation]

set count 0
foreach sink [$driver getITerms] {
  if {![$sink isInputSignal] || [$sink getNet] eq "NULL"} continue
  for {set stage 0} {$stage < 30} {incr stage} {
    set buffer [odb::dbInst_create $block $master slowed_tap_$count]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block slowed_tap_net_$count]
    [$buffer findITerm A] connect [$sink getNet]
    $sink disconnect
    $sink connect $net
    [$buffer findITerm Y] connect $net
    incr count
  }
}

write_db $::env(OUTPUT_DB)
