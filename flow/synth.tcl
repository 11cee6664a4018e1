# ==========================================================================
# synth.tcl  Yosys synthesis of pfu at the slow corner
# ==========================================================================

yosys -import

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set out_dir    $::env(STAGE_DIR)
set period_ps  $::env(CORE_PERIOD_PS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Slow corner, LVT and RVT only. Flops come from the RVT sequential library.
set logic_libs {}
foreach vt {L R} {
  foreach group {AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
}
set flop_lib  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]

# Flops without a scan twin, scan and gate cells, and the weak x1p/xp
# sizes are kept out of mapping. Instantiated clock gates stay.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# --------------------------------------------------------------------------
# Read and elaborate
# --------------------------------------------------------------------------

foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}
hierarchy -check -top pfu

# --------------------------------------------------------------------------
# Coarse synthesis
# --------------------------------------------------------------------------

# Units above the size threshold keep their module boundary, which gives
# the cell count by unit and instance names that follow the RTL.
# Adders take the kit's Kogge-Stone carry map. The internal ABC pass is
# left out so that mapping sees the fine-grained logic once.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top pfu -run :fine
# Macros and kit cells count as one gate in the size estimate
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $::env(KEEP_MIN_COST)
foreach unit [expr {[info exists ::env(KEEP_UNITS)] ? $::env(KEEP_UNITS) : ""}] {
  setattr -mod -set keep_hierarchy 1 *$unit*
}
synth -top pfu -flatten -extra-map $adder_map -run coarse:fine
synth -top pfu -noabc -extra-map $adder_map -run fine:check
opt -purge

# --------------------------------------------------------------------------
# Flops and logic
# --------------------------------------------------------------------------

# Flops take the name of the register that they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints

set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
abc -D $period_ps {*}$abc_libs {*}$dont_use -constr $out_dir/abc.constr

splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------

set stat_libs {}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_check.txt check -assert
tee -o $out_dir/synth_stat.txt stat -top pfu {*}$stat_libs

# Every flop without a scan twin must be a reset flop
select -assert-none t:DFFHQx4* t:DFFLQ*

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.tmp
file rename -force $out_dir/synth.v.tmp $out_dir/synth.v
