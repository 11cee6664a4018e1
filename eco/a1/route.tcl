# ==========================================================================
# route.tcl  Routing of the nets that the A1 rewiring changed
# ==========================================================================

source eco/a1/compare.tcl

read_db $::env(INPUT_DB)
set block     [ord::get_db_block]
set reference [read_reference $::env(REFERENCE_DB)]
set reports   $::env(REPORT_DIR)
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# --------------------------------------------------------------------------
# Stale wires
# --------------------------------------------------------------------------

# Every signal net whose pins differ from A0: the new nets, the old order
# nets, the read data D net, the nets that gained spare inputs and the tie
# nets that lost them. Each loses its A0 wire.
set changed [changed_nets $reference $block]
set stale 0
set list [open $reports/changed_nets.txt w]
dict for {name net} $changed {
  puts $list $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stale
  }
  if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"} {
    error "route: $name is not a plain signal net"
  }
}
close $list
puts "route: [dict size $changed] nets changed, $stale of them lost their A0 wires"

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The incremental router takes up only nets created or connected in its
# own session, and the rewiring ran in another one. Each changed net is
# therefore built again here, pin by pin, and takes back its own name.
global_route -start_incremental
dict for {name net} $changed {
  set renewed [odb::dbNet_create $block $name.a1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $renewed
    $inst setDoNotTouch $held
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $renewed
  }
  odb::dbNet_destroy $net
  $renewed rename $name
  dict set changed $name $renewed
}
global_route -end_incremental -congestion_report_file $reports/a1_congestion.rpt -verbose

set unguided {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "route: no global route for [join $unguided {, }]"
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# The router may also move wires of nets beside the changed ones
detailed_route -output_drc $reports/a1_route_drc.rpt -save_guide_updates -verbose 1

set violations 0
if {[file exists $reports/a1_route_drc.rpt]} {
  set drc [open $reports/a1_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts "route: $violations violations after detailed route"

set unrouted {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "route: no wire on [join $unrouted {, }]"
}

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# A violation stops the stage. The kit has no diode and the ECO may add no
# cell, so one is mended by routing the net again on other layers.
set antennas [check_antennas -report_file $reports/a1_antenna.rpt]
puts "route: $antennas antenna violations"

# --------------------------------------------------------------------------
# Cells and output
# --------------------------------------------------------------------------

compare_cells $reference $block route

if {$violations > 0 || $antennas > 0} {
  write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
  error "route: $violations routing and $antennas antenna violations"
}
write_db $::env(OUTPUT_DB)
