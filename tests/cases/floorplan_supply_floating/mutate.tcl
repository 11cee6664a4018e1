# ==========================================================================
# mutate.tcl  One cell's ground pin left floating
# ==========================================================================

# The VSS pin of the first standard cell with one is disconnected. The
# floorplan check must reject the placed design.

read_db $::env(INPUT_DB)

set done 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "GROUND" && [$iterm getNet] ne "NULL"} {
      puts "disconnected [$inst getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      set done 1
      break
    }
  }
  if {$done} break
}
if {!$done} {
  error "no connected ground pin found"
}

write_db $::env(OUTPUT_DB)
