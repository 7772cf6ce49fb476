# ============================================================================
# handoff.tcl: shift constraints and supply pins for the hand-off
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

set views $::env(VIEW_DIR)

read_db $::env(IN_DB)
read_kit typ

# ----------------------------------------------------------------------------
# Shift constraints
# ----------------------------------------------------------------------------

# A session of its own: reading shift.sdc over the func constraints would
# replace input delays that have a reference pin, which OpenSTA does not
# survive.
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
write_sdc -no_timestamp $views/${top_module}_shift.sdc

# ----------------------------------------------------------------------------
# Supply pins of the abstract
# ----------------------------------------------------------------------------

# write_abstract_lef gives each TopMetal1 strap of VDD and VSS as a pin
# rectangle. The top connects only through these, so a strap missing from
# the LEF stops the hand-off.
set block [ord::get_db_block]
set lef_file [open $views/$top_module.lef]
set lef [read $lef_file]
close $lef_file

foreach net [list $power_net $ground_net] {
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        incr straps
      }
    }
  }

  set pins 0
  if {[regexp "\n  PIN $net\n(.*?)\n  END $net\n" $lef -> body]} {
    set layer ""
    foreach line [split $body "\n"] {
      regexp {LAYER (\S+) ;} $line -> layer
      if {$layer eq "TopMetal1" && [string match "*RECT*" $line]} {
        incr pins
      }
    }
  }

  puts "handoff: $net has $pins TopMetal1 pin rectangles for $straps straps"
  if {$straps == 0 || $pins != $straps} {
    puts "\[ERROR\] $top_module.lef: $net pins do not match the TopMetal1 straps"
  }
}
