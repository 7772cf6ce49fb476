# ============================================================================
# capture_cells.tcl: SRAM read-data capture cells beside their macro pins
# ============================================================================
#
# Sourced by global_place.tcl. The plan (architecture, sections 4 and 5)
# captures every SRAM read-data bit in a flop beside its macro pin, in the
# channel in front of the pin edge, because the macro's clock-to-output
# leaves about 1 ns of the slow-corner period. The placer does not know
# that: it pulls a capture flop towards the logic that reads its output,
# and in the ceded outline it put some of them across the macro spine, with
# 0.6 pF of corridor wire between pin and flop (run R08).
#
# Before global placement each capture cell (every cell from a read-data pin
# to the flop that captures it, the wrapper's enable multiplexer included) is
# put in the first rows in front of its pin, at the pin's x, and held there
# (FIRM) while the rest is placed around it. Afterwards the cells are made
# PLACED again, so that detailed placement legalises them with the rest.

proc capture_is_flop {inst} {
  global capture_flop_pattern
  return [string match $capture_flop_pattern [[$inst getMaster] getName]]
}

# Cells from one read-data pin to its capture flops, at most
# $capture_max_depth cells deep. The list is empty when no flop is found
# within that depth.
proc capture_chain {iterm} {
  global capture_max_depth
  set found {}
  set frontier [list $iterm]
  for {set depth 1} {$depth <= $capture_max_depth && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach driver $frontier {
      set net [$driver getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal] || [$sink getInst] eq [$driver getInst]} {
          continue
        }
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        lappend found $inst
        if {![capture_is_flop $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next $out
            }
          }
        }
      }
    }
    set frontier $next
  }
  # Sorted by name, not by handle: a handle holds the object's address,
  # which changes from run to run, and the order sets each cell's row.
  set by_name [dict create]
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  foreach inst $found {
    if {[capture_is_flop $inst]} {
      return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
    }
  }
  return {}
}

# Places and holds the capture cells; returns the list of held cells.
proc capture_cells_hold {} {
  global capture_pin_pattern capture_rows
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set rows  [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set held {}
  set macros 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set pins 0
    foreach iterm [$macro getITerms] {
      if {![string match $capture_pin_pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set chain [capture_chain $iterm]
      if {[llength $chain] == 0} {
        continue
      }
      incr pins
      lassign [$iterm getAvgXY] ok px py
      # The pin edge faces the band: below the macro when the pin lies on its
      # lower edge, above it otherwise.
      set below [expr {abs($py - [$box yMin]) < abs($py - [$box yMax])}]
      set level 0
      foreach inst $chain {
        if {[$inst getPlacementStatus] eq "FIRM"} {
          continue
        }
        set width [[$inst getMaster] getWidth]
        set x [expr {max([$core xMin], min([$core xMax] - $width, $px - $width / 2))}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set row [expr {$level % $capture_rows}]
        # Rows start at the core's lower edge, a whole number of rows apart:
        # the first row wholly below or above the macro, then the next ones.
        if {$below} {
          set first [expr {([$box yMin] - [$core yMin]) / $row_height - 1}]
          set y [expr {[$core yMin] + ($first - $row) * $row_height}]
        } else {
          set first [expr {([$box yMax] - [$core yMin] + $row_height - 1) / $row_height}]
          set y [expr {[$core yMin] + ($first + $row) * $row_height}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr level
      }
    }
    if {$pins > 0} {
      incr macros
    }
  }
  puts "capture_cells: [llength $held] cells held in front of the read-data pins of $macros macros"
  if {$macros != $::macro_count} {
    puts "\[ERROR\] capture_cells: capture cells found at $macros macros, expected $::macro_count"
    exit 1
  }
  return $held
}

proc capture_cells_release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "capture_cells: [llength $held] cells released to detailed placement"
}
