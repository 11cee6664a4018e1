# ==========================================================================
# floorplan.tcl  Outline, macro rows and pin edges of pfu
# ==========================================================================

source flow/setup.tcl
read_physical_views
read_slow_corner
read_verilog $::env(STAGE_DIR)/synth.v
link_design pfu
set_wire_parasitics
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline parameters come from the environment, with the first outline's
# values as defaults
proc outline_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set site_width  0.054
set row_height  0.270
set core_margin 1.08
set target_util [outline_setting UTIL_TARGET 0.54]
set aspect      1.5

set table_master [[ord::get_db] findMaster fakeram_256x64]
set queue_master [[ord::get_db] findMaster fakeregfile_64x64]
set table_width  [expr {[$table_master getWidth]  / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set queue_width  [expr {[$queue_master getWidth]  / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set halo         2.0
set pin_channel  14.0

# Cells grow from the synthesised netlist by the scan flops (25% of a
# flop), the trees, hold buffers and repair (18%), then the spares (2%).
set flop_area  0.0
set logic_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set grown_area   [expr {(1.25 * $flop_area + 1.18 * $logic_area) * 1.02}]
set sized_width  [expr {sqrt(($grown_area + $macro_area) / $target_util * $aspect) + 2 * $core_margin}]

# The first outline is fixed at RTL freeze (review row R9). The routed
# trial run eco-01 held 15,288 um2 of cells, taps and macros with scan,
# trees, hold buffers, repair and spares in, 54.47% of its 205.85 x 136.35
# um core. The frozen core is 3,833 sites by 511 rows (206.982 x 137.970
# um, aspect 1.5002:1, 28,557 um2), where the same cells fill 53.5%: half a
# point is left for the run-to-run spread of hold and repair buffers. The
# compact outline gives its own counts. The width from synthesis is still
# reported, to show how far the netlist has moved.
set frozen_sites [outline_setting CORE_SITES 3833]
set frozen_rows  [outline_setting CORE_ROWS 511]
set die_width   [expr {$frozen_sites * $site_width + 2 * $core_margin}]
set die_height  [expr {$frozen_rows * $row_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set sizing [open $::env(STAGE_DIR)/floorplan_sizing.txt w]
puts $sizing [format "%-36s %10.1f um2" "synthesised flops"                $flop_area]
puts $sizing [format "%-36s %10.1f um2" "synthesised logic"                $logic_area]
puts $sizing [format "%-36s %10.1f um2" "macros"                           $macro_area]
puts $sizing [format "%-36s %10.1f um2" "cells with scan, trees and spares" $grown_area]
puts $sizing [format "%-36s %10.1f um"  "width from synthesis at [expr {round(100 * $target_util)}]%" $sized_width]
puts $sizing [format "%-36s %.3f x %.3f um" "frozen outline (die)"        $die_width $die_height]
puts $sizing [format "%-36s %.3f x %.3f um" "frozen core"                 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $sizing [format "%-36s %10.1f %%"  "synthesised utilization"          [expr {100 * ($flop_area + $logic_area + $macro_area) / $core_area}]]
puts $sizing [format "%-36s %10.1f %%"  "expected final utilization"       [expr {100 * ($grown_area + $macro_area) / $core_area}]]
close $sizing

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Table ways are found by master and by the lane and way numbers in their
# instance path, queue halves by master and name order.
set table_macros {}
set queue_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    if {![regexp {lane\D{0,2}(\d+).*way\D{0,2}(\d+)} $name -> lane way]} {
      error "table macro $name names no lane and way"
    }
    lappend table_macros [list $lane $way $name]
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend queue_macros $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "unexpected macro $name ($master)"
  }
}
if {[llength $table_macros] != 8 || [llength $queue_macros] != 2} {
  error "expected 8 table and 2 queue macros, found [llength $table_macros] and [llength $queue_macros]"
}
set table_macros [lsort -integer -index 1 [lsort -integer -index 0 $table_macros]]
set queue_macros [lsort $queue_macros]


# Lane 0 sits in the north row and lane 1 in the south row. Ways 0 and 1
# form the west pair, ways 2 and 3 the east pair. Each pair faces its pins
# into the channel between its members, and the pairs stand back to back
# with no rows between them.
set pair_width [expr {2 * $table_width + $pin_channel}]
set row_width  [expr {2 * $pair_width + 2 * $halo}]
set west_edge  [expr {$core_x0 + 0.275 * ($core_x1 - $core_x0)}]
set east_edge  [expr {$core_x0 + 0.78 * ($core_x1 - $core_x0)}]
set row_x0     [expr {($west_edge + $east_edge - $row_width) / 2}]

# The compact outline sets the west band's width from the placed area of
# each band. The least widths hold that area at 60% over the compact core's
# height: 3,214 um2 of ingress and hash logic in the west band, 1,884 um2 of
# hand-off buffer, ranker, ring writer and configuration beside the queue
# macros in the east band (plan, section on the compact floorplan).
set west_band_least 44.0
set east_band_least 34.0
if {[info exists ::env(WEST_BAND)]} {
  set row_x0 [expr {$core_x0 + $::env(WEST_BAND)}]
}
set west_band [expr {$row_x0 - $core_x0}]
set east_band [expr {$core_x1 - $row_x0 - $row_width}]
foreach {band width least} [list west $west_band $west_band_least east $east_band $east_band_least] {
  if {$width < $least} {
    error [format "%s band %.2f um is narrower than its least width %.1f um" $band $width $least]
  }
}

foreach entry $table_macros {
  lassign $entry lane way name
  set pair   [expr {$way / 2}]
  set member [expr {$way % 2}]
  set x [expr {$row_x0 + $pair * ($pair_width + 2 * $halo) + $member * ($table_width + $pin_channel)}]
  # The placer snaps the macro origin to the M4 track pitch (0.048 um)
  # from the die origin, so each row is asked for the nearest grid line
  # inside the core edge.
  if {$lane == 0} {
    set y [expr {floor(($core_y1 - $table_height) / 0.048) * 0.048}]
    set orient [expr {$member == 0 ? "MY" : "R0"}]
  } else {
    set y [expr {ceil($core_y0 / 0.048) * 0.048}]
    set orient [expr {$member == 0 ? "R180" : "MX"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# The queue halves stand one above the other at mid height in the east
# region, pins east towards the ring writer and the hub pins.
set queue_x [expr {$core_x1 - [outline_setting QUEUE_EAST_GAP 22.0] - $queue_width}]
set middle  [expr {($core_y0 + $core_y1) / 2}]
set queue_y [list [expr {$middle + $halo / 2}] [expr {$middle - $halo / 2 - $queue_height}]]
foreach name $queue_macros y $queue_y {
  place_macro -macro_name $name -location [list $queue_x $y] -orientation MY
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# West edge from north to south: samplers 0 and 1, the core clock and
# reset at mid height, samplers 2 and 3, then the scan ports.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc edge_span {side from to} {
  global die_height
  return "$side:[format %.3f [expr {$from * $die_height}]]-[format %.3f [expr {$to * $die_height}]]"
}

set_io_pin_constraint -group -order -region [edge_span left 0.78 0.98] -pin_names [port_names {smp0_valid smp0_ready smp0_record[*]}]
set_io_pin_constraint -group -order -region [edge_span left 0.54 0.74] -pin_names [port_names {smp1_valid smp1_ready smp1_record[*]}]
set_io_pin_constraint -group -order -region [edge_span left 0.26 0.46] -pin_names [port_names {smp2_valid smp2_ready smp2_record[*]}]
set_io_pin_constraint -group -order -region [edge_span left 0.05 0.24] -pin_names [port_names {smp3_valid smp3_ready smp3_record[*]}]
set_io_pin_constraint -group -order -region [edge_span left 0.01 0.045] -pin_names [port_names {scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -group -order -region [edge_span left 0.49 0.51] -pin_names {clk_core rst_core_n}

# East edge: outbound link in the north half, inbound in the south half,
# the hub clock and reset at mid height.
set_io_pin_constraint -group -order -region [edge_span right 0.53 0.98] -pin_names [port_names {hub_tx_valid hub_tx_kind hub_tx_credit hub_tx_index[*] hub_tx_data[*]}]
set_io_pin_constraint -group -order -region [edge_span right 0.02 0.47] -pin_names [port_names {hub_rx_valid hub_rx_credit hub_rx_data[*]}]
set_io_pin_constraint -group -order -region [edge_span right 0.49 0.51] -pin_names {clk_hub rst_hub_n}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

# --------------------------------------------------------------------------
# Macro legality
# --------------------------------------------------------------------------

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macro $name is turned by 90 degrees ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach other $placed {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and $other_name overlap"
    }
  }
  lappend placed [list $name $box]
}

write_db $::env(STAGE_DIR)/2_1_floorplan.odb
