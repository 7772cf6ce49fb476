# ============================================================================
# name_markers.tcl: the cell and input nets under each marker of the antenna
# check (tests/antenna), read from the final database
# ============================================================================
#   ODB=build/<revision>/6_final.odb MARKERS=<file of "x0 y0 x1 y1" in um>
#   openroad -no_init -exit tests/antenna/name_markers.tcl
#
# A marker is a gate polygon. Its cell is the instance whose outline holds the
# polygon's centre: a standard cell at the top, or an SRAM for a gate inside
# one. For a standard cell the nets of its input pins are listed; for an SRAM
# the input pins nearest the marker. A marker under no instance stops the
# script.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open $::env(MARKERS)]
set markers [split [string trim [read $channel]] "\n"]
close $channel

foreach line $markers {
  lassign $line x0 y0 x1 y1
  set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  set found ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set found $inst
      break
    }
  }
  if {$found eq ""} {
    puts "ANTENNA-NAME FAIL: no instance under the marker at ($x0, $y0)"
    exit 1
  }
  set nets {}
  foreach iterm [$found getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  if {[[$found getMaster] isBlock]} {
    # The pins nearest the marker
    set near {}
    foreach iterm [$found getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend near [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}] \
                      "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"]
    }
    set nets {}
    foreach pair [lrange [lsort -real -index 0 $near] 0 2] {
      lappend nets [lindex $pair 1]
    }
  }
  puts "ANTENNA-NAME ($x0, $y0): [$found getName] ([[$found getMaster] getName]) inputs [join $nets {, }]"
}
