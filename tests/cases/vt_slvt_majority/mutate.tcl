# ==========================================================================
# mutate.tcl  Two cells in five swapped to their SLVT twins
# ==========================================================================

# Two of every five standard cells that have an SLVT twin take it, which
# puts about 40% of the cells on SLVT. Spares are fixed (dont_touch) and
# keep their masters. The threshold check must reject it.

read_db $::env(INPUT_DB)

set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst isDoNotTouch]} continue
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
  if {[incr index] % 5 >= 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(OUTPUT_DB)
