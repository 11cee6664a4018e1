# ==========================================================================
# scan_swap.tcl  Replace plain flops by their SDFH scan twins
# ==========================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQNxN has an SDFHxN with the same drive and the same inverted
# output. Reset flops (DFFASRHQN) and the clock gates stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining} {
  error "$remaining plain flops were left without a scan twin"
}
puts "scan swap: $swapped flops"

write_db $::env(OUTPUT_DB)
