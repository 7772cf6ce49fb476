# ============================================================================
# layout.tcl: macro and pin positions of a database as CSV
# ============================================================================

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set out [open $::env(OUT_DIR)/macros.csv w]
puts $out "name,master,orient,x,y"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getOrigin] x y
    puts $out "[$inst getName],[[$inst getMaster] getName],[$inst getOrient],[um $x],[um $y]"
  }
}
close $out

# ----------------------------------------------------------------------------
# Pins, with the die edge each lies on
# ----------------------------------------------------------------------------

set out [open $::env(OUT_DIR)/pins.csv w]
puts $out "name,edge,layer,x,y"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge inside
  if {[$box xMin] <= [$die xMin]} { set edge west }
  if {[$box xMax] >= [$die xMax]} { set edge east }
  if {[$box yMin] <= [$die yMin]} { set edge south }
  if {[$box yMax] >= [$die yMax]} { set edge north }
  puts $out "[$bterm getName],$edge,[[$box getTechLayer] getName],[um $x],[um $y]"
}
close $out
