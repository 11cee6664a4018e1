# ==========================================================================
# stage_report.tcl  Slack, clock tree and cell figures of a stage
# ==========================================================================

# --------------------------------------------------------------------------
# Slack by path group and corner
# --------------------------------------------------------------------------

# The worst path comes first, and only failing endpoints are listed for
# the total, which keeps the report short once timing is nearly met.
proc group_slack {group side corner} {
  set worst ""
  set total 0.0
  set failing 0
  foreach count {1 1000000} {
    sta::redirect_string_begin
    report_checks -path_group [list $group] -path_delay $side -scenes $corner -format end \
      -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint \
      {*}[expr {$count > 1 ? {-slack_max 0} : {}}]
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
      if {$count == 1} {
        set worst $slack
      } elseif {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq "" || $worst >= 0} break
  }
  return [list $worst $total $failing]
}

# --------------------------------------------------------------------------
# Clock arrival at every sink
# --------------------------------------------------------------------------

# Register and macro clock pins. Clock gates are part of the tree, not
# sinks of it.
proc clock_sinks {} {
  set sinks {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet {*/clk */wclk */rclk}]] {
    set master [[[$pin instance] cell] name]
    if {![string match ICG* $master]} {
      lappend sinks $pin
    }
  }
  return [lsort -unique $sinks]
}

# {clock {corner {pin ps}}}: latest rising arrival of each clock at a sink
proc clock_arrivals {sinks} {
  set arrivals {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $arrivals $clock $corner $name] || $time > [dict get $arrivals $clock $corner $name]} {
        dict set arrivals $clock $corner $name $time
      }
    }
    $paths finish
  }
  return $arrivals
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

proc report_stage {stage corners {sides {max min}}} {
  set file $::env(STAGE_DIR)/reports/$stage.txt
  file mkdir [file dirname $file]
  set report [open $file w]
  puts $report "$stage: [join $corners {, }] corners, [expr {[info exists ::parasitics] ? $::parasitics : {placement}}] parasitics, propagated clocks"

  # slack
  puts $report ""
  puts $report [format "%-12s %-8s %-6s %10s %12s %8s" group corner check "WNS (ps)" "TNS (ps)" failing]
  foreach group [sta::path_group_names] {
    foreach corner $corners {
      foreach side $sides {
        lassign [group_slack $group $side $corner] worst total failing
        if {$worst eq ""} continue
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set line [format "%-12s %-8s %-6s %10.1f %12.1f %8d" $group $corner $check $worst $total $failing]
        puts $report $line
        puts "$stage: $line"
      }
    }
  }

  # clock trees
  set sinks [clock_sinks]
  set arrivals [clock_arrivals $sinks]
  puts $report ""
  puts $report [format "%-10s %-8s %6s %10s %10s %10s %10s %10s" clock corner sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)" "macro (ps)"]
  dict for {clock by_corner} $arrivals {
    dict for {corner times} $by_corner {
      set values [dict values $times]
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set macro_times {}
      dict for {pin time} $times {
        if {[regexp {/(clk|wclk|rclk)$} $pin]} {
          lappend macro_times [format %.0f $time]
        }
      }
      set line [format "%-10s %-8s %6d %10.1f %10.1f %10.1f %10.1f %s" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}] [join $macro_times ,]]
      puts $report $line
      puts "$stage: $line"
    }
  }

  # slew at the sinks, worst over the loaded corners
  set worst_slew {}
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    foreach clock [dict keys $arrivals] {
      if {[dict exists $arrivals $clock [lindex $corners 0] [get_full_name $pin]]} {
        if {![dict exists $worst_slew $clock] || $slew > [lindex [dict get $worst_slew $clock] 0]} {
          dict set worst_slew $clock [list $slew [get_full_name $pin]]
        }
      }
    }
  }
  puts $report ""
  dict for {clock worst} $worst_slew {
    set line [format "%-10s worst clock pin slew %6.1f ps at %s" $clock {*}$worst]
    puts $report $line
    puts "$stage: $line"
  }

  # cells
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set flavours {R 0 L 0 SL 0}
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr count
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
    foreach {kind pattern} {clock_buffer {^clkbuf|^clkload} hold_buffer {^hold} repair_buffer {^rebuffer|^split|^wire|^gate_clone}} {
      if {[regexp $pattern [$inst getName]]} {
        dict incr kinds $kind
      }
    }
  }
  puts $report ""
  puts $report [format "cells %d, area %.1f um2" $count $area]
  dict for {flavour number} $flavours {
    puts $report [format "  %-3s %6d  %5.1f%%" $flavour $number [expr {100.0 * $number / $count}]]
  }
  dict for {kind number} $kinds {
    puts $report [format "  %-14s %6d" $kind $number]
  }
  puts "$stage: cells $count, area [format %.1f $area] um2, SLVT [dict get $flavours SL]"

  # electrical limits
  puts $report ""
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts $report [sta::redirect_string_end]

  # worst paths
  foreach clock {clk_core clk_hub} {
    foreach corner $corners {
      sta::redirect_string_begin
      report_checks -path_group $clock -path_delay max -scenes $corner -format full_clock -digits 1
      report_checks -path_group $clock -path_delay min -scenes $corner -format full_clock -digits 1
      puts $report [sta::redirect_string_end]
    }
  }
  close $report
}
