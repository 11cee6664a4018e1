# ==========================================================================
# mutate.tcl  A short M8 segment added to one routed signal net
# ==========================================================================

# The first routed signal net gets a 2 um M8 stub over one of its pins,
# appended to the routed wire. The layer check must report it.

read_db $::env(INPUT_DB)

set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set target ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set target $net
  break
}
if {$target eq ""} {
  error "no routed signal net found"
}

set box [[lindex [$target getITerms] 0] getBBox]
set x [$box xMin]
set y [$box yMin]
set length [expr {2 * [$tech getDbUnitsPerMicron]}]
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath $m8 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $length}] $y
$encoder end
puts "[$target getName]: M8 segment from ($x, $y)"

write_db $::env(OUTPUT_DB)
