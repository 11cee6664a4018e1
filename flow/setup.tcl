# ==========================================================================
# setup.tcl  Kit views, corner and constraint reading for every stage
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# --------------------------------------------------------------------------
# Slow corner views
# --------------------------------------------------------------------------

proc read_slow_corner {} {
  global lib_dir platform
  suppress_message STA 1212
  foreach vt {R L} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
}

# Wire parasitics before extraction, once the design is linked
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The kit gives the two power layers no resistance, which stops grid
  # analysis. These are the extraction rules' sheet values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_physical_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Object queries that find nothing are errors while the SDC is read, so a
# renamed port or pin stops the flow instead of dropping a constraint.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Every endpoint is constrained and every clock reaches its registers.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup reports unconstrained or unclocked logic"
  }
}

# Every instance supply pin sits on a net
proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] unconnected supply pins: [lrange $floating 0 9]"
  }
}

# Don't-use cells of every stage that sizes or inserts cells
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* DHL* DLL*}
}
