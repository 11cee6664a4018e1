# ==========================================================================
# check_utilization.tcl  Core utilization and aspect of the final layout
# ==========================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

# Every placed cell counts (spares, taps, tree and repair buffers, macros)
# except fill and decap, which only take up the space left over.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width  [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

# --------------------------------------------------------------------------
# Core aspect
# --------------------------------------------------------------------------

set aspect    [expr {$width / $height}]
set deviation [expr {100.0 * abs($aspect / $::env(ASPECT_TARGET) - 1.0)}]

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set failures {}
puts [format "check_utilization: core         %.2f x %.2f um" $width $height]
puts [format "check_utilization: cell area    %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "check_utilization: utilization  %.2f%% (limit %s%%)" $utilization $::env(UTIL_MAX)]
puts [format "check_utilization: core aspect  %.4f:1, %.2f%% from %s:1 (limit %s%%)" \
  $aspect $deviation $::env(ASPECT_TARGET) $::env(ASPECT_TOLERANCE)]
if {$utilization > $::env(UTIL_MAX)} {
  lappend failures [format "utilization %.2f%% exceeds %s%%" $utilization $::env(UTIL_MAX)]
}
if {$deviation > $::env(ASPECT_TOLERANCE)} {
  lappend failures [format "core aspect %.4f is %.2f%% from %s" $aspect $deviation $::env(ASPECT_TARGET)]
}
foreach message $failures {
  puts "check_utilization: FAIL $message"
}
if {[llength $failures]} {
  puts "check_utilization: FAILED ([llength $failures])"
  exit 1
}
puts "check_utilization: PASSED"
