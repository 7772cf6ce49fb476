# ============================================================================
# global_route.tcl: global route, corridor use, antenna repair
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit $cts_corners
set ::clock_tree_built 1
read_constraints
set_parasitics_estimate

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

foreach layer_name $track_layers {
  if {[$block findTrackGrid [$tech findLayer $layer_name]] eq "NULL"} {
    make_tracks $layer_name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
  }
}

set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${signal_layer_min}-${signal_layer_max}
foreach {layer_name adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}

# The rows stop short of each macro's north and south edge. A via that the
# router dropped into that gap put its Metal4 into the macro's obstruction,
# and 64 iterations did not clear it, so the gap is blocked on that layer.
set gap [expr {round($macro_row_gap * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name $macro_gap_blocked_layers {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $gap}]
    odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $gap}] [$box xMax] [$box yMin]
  }
  # Global route only: the detailed router follows the guides, and an
  # obstruction under the macro grid's straps would read as a short.
  # The area reaches one tile beyond each edge of the macro, within the
  # core (settings.tcl, macro_blocked_margin).
  set core [$block getCoreArea]
  set area [list [expr {max([$box xMin] / double($dbu) - $macro_blocked_margin, [$core xMin] / double($dbu))}] \
              [expr {max([$box yMin] / double($dbu) - $macro_blocked_margin, [$core yMin] / double($dbu))}] \
              [expr {min([$box xMax] / double($dbu) + $macro_blocked_margin, [$core xMax] / double($dbu))}] \
              [expr {min([$box yMax] / double($dbu) + $macro_blocked_margin, [$core yMax] / double($dbu))}]]
  foreach layer_name $macro_blocked_layers {
    set_global_routing_region_adjustment $area -layer $layer_name -adjustment 1.0
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

file mkdir $report_dir
name_incremental_congestion_report $report_dir/congestion_incremental.rpt
global_route -congestion_iterations $grt_iterations \
  -congestion_report_file $report_dir/congestion_overflow.rpt -verbose
name_incremental_congestion_report $report_dir/congestion_overflow.rpt

# ----------------------------------------------------------------------------
# Repair on routed wire loads
# ----------------------------------------------------------------------------

# The first slew repair reroutes each net it changes at once. Where a new
# route overflows a tile, the incremental router will not keep the overflow:
# it routes the nets that cross that tile again, and more around them while
# the overflow stays, up to 50 maze passes an update. In ceded this took
# 3,733 s of the repair, nearly all at one tile of the pin edge of macro row
# B (probe P22, record of run R22). This repair therefore reroutes with the
# overflow allowed, and one whole global route after it removes the
# overflow before the setup and hold repairs. global_route resets the
# allowance on each call, so the later repairs route incrementally as
# before (trial E22c: ceded's stage about 2,300 s instead of about 5,200 s).
grt::set_allow_congestion 1

# The routed wires detour around the SRAM rows, so some drivers sized on the
# placement estimate are now far too weak. Each repair is legalised and its
# nets routed again incrementally.
set_max_transition $repair_max_transition [current_design]
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_connect
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_overflow.rpt
name_incremental_congestion_report $report_dir/congestion_overflow.rpt
global_route -congestion_iterations $grt_iterations \
  -congestion_report_file $report_dir/congestion_overflow.rpt -verbose
name_incremental_congestion_report $report_dir/congestion_overflow.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_overflow.rpt
name_incremental_congestion_report $report_dir/congestion_overflow.rpt

# Legalising the hold cells moves their neighbours, and the rerouted nets can
# lose what the first round gained, so setup is repaired once more. Buffer
# removal in setup repair can leave a net past the fanout limit of 8, so the
# electrical limits are repaired after it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_overflow.rpt
name_incremental_congestion_report $report_dir/congestion_overflow.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Corridor and west gap
# ----------------------------------------------------------------------------

# Nets that cross a macro row must pass the corridor or the west gap. Each
# row is cut at half its height, and every net with a guide across the cut
# on a vertical layer uses one track there.
proc macro_box {name} {
  global block macro_pattern
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match [format $macro_pattern $name] [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches [format $macro_pattern $name]"
}

set vertical_layers {}
foreach layer_name $track_layers {
  set layer [$tech findLayer $layer_name]
  if {[$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] >= [[$tech findLayer $signal_layer_min] getRoutingLevel]} {
    lappend vertical_layers $layer_name
  }
}

set core_lx [[$block getCoreArea] xMin]
foreach {row orient west_pair east_pair} $macro_rows {
  set west_box [macro_box [lindex $west_pair end]]
  set east_box [macro_box [lindex $east_pair 0]]
  set first_box [macro_box [lindex $west_pair 0]]
  set cut_y($row) [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
  set span($row,corridor) [list [$west_box xMax] [$east_box xMin]]
  set span($row,west_gap) [list $core_lx [$first_box xMin]]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set layer_name [[$guide getLayer] getName]
    if {$layer_name ni $vertical_layers} {
      continue
    }
    set box [$guide getBox]
    foreach {row orient west_pair east_pair} $macro_rows {
      if {[$box yMin] > $cut_y($row) || [$box yMax] < $cut_y($row)} {
        continue
      }
      foreach passage {corridor west_gap} {
        lassign $span($row,$passage) x0 x1
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x >= $x0 && $x <= $x1 && "$row,$passage,$layer_name" ni $seen} {
          lappend seen "$row,$passage,$layer_name"
          dict incr crossings "$row,$passage,$layer_name"
        }
      }
    }
  }
}

set out [open $report_dir/congestion.txt w]
puts $out "Nets across each macro row on the vertical layers, against the tracks of the passage"
puts $out [format "%-4s %-9s %-7s %9s %7s %7s %8s" row passage layer width_um tracks nets use_pct]
foreach {row orient west_pair east_pair} $macro_rows {
  foreach passage {corridor west_gap} {
    lassign $span($row,$passage) x0 x1
    set width [expr {double($x1 - $x0) / $dbu}]
    set row_nets 0
    set row_tracks 0
    foreach layer_name $vertical_layers {
      set tracks [expr {int($width / $track_pitch_x)}]
      set nets 0
      if {[info exists crossings] && [dict exists $crossings "$row,$passage,$layer_name"]} {
        set nets [dict get $crossings "$row,$passage,$layer_name"]
      }
      incr row_nets $nets
      incr row_tracks $tracks
      puts $out [format "%-4s %-9s %-7s %9.2f %7d %7d %8.1f" $row $passage $layer_name $width $tracks $nets \
                   [expr {100.0 * $nets / $tracks}]]
    }
    puts $out [format "%-4s %-9s %-7s %9.2f %7d %7d %8.1f" $row $passage all $width $row_tracks $row_nets \
                 [expr {100.0 * $row_nets / $row_tracks}]]
  }
}
close $out
puts [exec cat $report_dir/congestion.txt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/antenna_grt.rpt

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set out [open $report_dir/grt_timing.txt w]
puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $cts_corners {
  puts $out [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
               [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
               [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $out
puts [exec cat $report_dir/grt_timing.txt]

write_db $::env(OUT_DB)

report_checks -path_delay max
report_checks -path_delay min
report_check_types -max_slew -max_capacitance -max_fanout -violators
