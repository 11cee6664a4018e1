# ==========================================================================
# check_vt.tcl  Share of SLVT cells among the standard cells
# ==========================================================================

read_db $::env(INPUT_DB)

# --------------------------------------------------------------------------
# Cell count by threshold flavour
# --------------------------------------------------------------------------

# Taps, fill and decap carry no logic and are left out of the count
set cells 0
set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set limit $::env(SLVT_MAX)
set share [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 100.0}]
puts [format "check_vt: standard cells %6d" $cells]
foreach {flavour label} {R RVT L LVT} {
  puts [format "check_vt: %-4s %6d  %5.1f%%" $label [dict get $flavours $flavour] \
    [expr {$cells ? 100.0 * [dict get $flavours $flavour] / $cells : 0.0}]]
}
puts [format "check_vt: SLVT %6d  %5.1f%% (limit %s%%)" [dict get $flavours SL] $share $limit]
if {$cells == 0 || $share > $limit} {
  puts [format "check_vt: FAIL SLVT share %.1f%% of %d cells exceeds %s%%" $share $cells $limit]
  puts "check_vt: FAILED (1)"
  exit 1
}
puts "check_vt: PASSED"
