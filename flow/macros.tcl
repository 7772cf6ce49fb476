# ============================================================================
# macros.tcl: SRAM rows, corridor and halos by query
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit slow

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [[ord::get_db_tech] getManufacturingGrid]

proc find_macro {name} {
  global block macro_pattern
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match [format $macro_pattern $name] [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match [format $macro_pattern $name], expected one"
  }
  return [lindex $found 0]
}

proc on_grid {value} {
  global grid
  return [expr {int(floor($value / $grid)) * $grid}]
}

# ----------------------------------------------------------------------------
# Rows and bands
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_lx  [$core xMin]
set core_ly  [$core yMin]
set core_uy  [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set ceded_die_width [[odb::dbDoubleProperty_find $block ceded_die_width] getValue]
set ceded_core_ux   [expr {round(($ceded_die_width - $core_margin_x) * $dbu)}]

foreach {row orient west_pair east_pair} $macro_rows {
  set row_orient($row) $orient
  set row_west($row)   {}
  set row_east($row)   {}
  set row_h($row)      0
  foreach name $west_pair {
    lappend row_west($row) [find_macro $name]
  }
  foreach name $east_pair {
    lappend row_east($row) [find_macro $name]
  }
  foreach inst [concat $row_west($row) $row_east($row)] {
    set row_h($row) [expr {max($row_h($row), [[$inst getMaster] getHeight])}]
  }
}

# Every macro has its lower edge on a row boundary. For the R0 rows that is
# the pin edge, which then lies on a Metal1/3/5 track too. check_placement
# misreads a flipped macro whose lower edge is off the row grid (DPL-0011),
# so the MX rows keep the grid below and leave their pin edge 0.11 um off a
# track. Row A is flush with the north edge and row D with the south edge.
# Rows B and C stand back to back as the spine, less than a row apart.
set row_y(D) $core_ly
set row_y(A) [expr {$core_ly + int(floor(double($core_uy - $core_ly - $row_h(A)) / $row_height)) * $row_height}]
set spine    [expr {int(ceil(double($row_h(C)) / $row_height)) * $row_height}]
set free     [expr {$row_y(A) - ($row_y(D) + $row_h(D)) - $spine - $row_h(B)}]
set row_y(B) [expr {$core_ly + round(double($row_y(A) - $band_north_share * $free - $row_h(B) - $core_ly) \
                                     / $row_height) * $row_height}]
set row_y(C) [expr {$row_y(B) - $spine}]

foreach row {A B C D} {
  set pin_y($row) [expr {$row_orient($row) in {R0 MY} ? $row_y($row) : $row_y($row) + $row_h($row)}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The west pair starts at the west gap and the east pair ends at the east
# clearance of the ceded core, in both variants. The corridor takes the rest.
set west_x [on_grid [expr {$core_lx + round($west_gap * $dbu)}]]
foreach row {A B C D} {
  set x $west_x
  foreach inst $row_west($row) {
    place_macro -macro_name [$inst getName] -orientation $row_orient($row) -exact \
      -location [list [expr {double($x) / $dbu}] [expr {double($row_y($row)) / $dbu}]]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set corridor_x0($row) $x

  set east_width 0
  foreach inst $row_east($row) {
    set east_width [expr {$east_width + [[$inst getMaster] getWidth]}]
  }
  set x [on_grid [expr {$ceded_core_ux - round($east_clearance * $dbu) - $east_width}]]
  set corridor_x1($row) $x
  foreach inst $row_east($row) {
    place_macro -macro_name [$inst getName] -orientation $row_orient($row) -exact \
      -location [list [expr {double($x) / $dbu}] [expr {double($row_y($row)) / $dbu}]]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }

  set corridor [expr {double($corridor_x1($row) - $corridor_x0($row)) / $dbu}]
  if {$corridor < $corridor_width} {
    error [format "row %s corridor %.2f um, less than %.2f um" $row $corridor $corridor_width]
  }
  puts [format "macros: row %s %s, pin edge at y %.2f um, corridor %.2f to %.2f um (%.2f um)" \
          $row $row_orient($row) [expr {double($pin_y($row)) / $dbu}] \
          [expr {double($corridor_x0($row)) / $dbu}] [expr {double($corridor_x1($row)) / $dbu}] $corridor]
}

# ----------------------------------------------------------------------------
# Rows and halos
# ----------------------------------------------------------------------------

# Rows go from under the macros and from a halo beside their east and west
# faces, which face the corridor or a die edge. At the pin edges the rows stop
# one row short of the macro, because the Metal1 rail of an abutting row
# reaches 0.11 um into the macro and touches its own Metal1 there. The
# capture flops still sit within a row of the pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_row_gap

# The corridor and the west gap beside each macro row are the only routes
# between the bands. Soft blockages keep the global placer from filling them
# with logic, while the legaliser and later repair may still put the
# repeaters of the crossing nets there.
foreach row {A B C D} {
  set y0 [expr {double($row_y($row)) / $dbu}]
  set y1 [expr {double($row_y($row) + $row_h($row)) / $dbu}]
  create_blockage -soft -region \
    [list [expr {double($corridor_x0($row)) / $dbu}] $y0 [expr {double($corridor_x1($row)) / $dbu}] $y1]
  create_blockage -soft -region \
    [list [expr {double($core_lx) / $dbu}] $y0 [expr {double($west_x) / $dbu}] $y1]
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $ceded_core_ux || [$box yMax] > $core_uy} {
    error "macro [$inst getName] lies outside the ceded core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "macros: %-32s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
if {[llength $placed] != $macro_count} {
  error "placed [llength $placed] macros, expected $macro_count"
}

write_db $::env(OUT_DB)
