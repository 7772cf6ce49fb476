# ============================================================================
# bad.tcl: one east pin moved off its pitch, for the revision check
# ============================================================================

read_db $::env(IN_DB)
set block [ord::get_db_block]
set pin   [lindex [[$block findBTerm {egr_ready[1]}] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set step  [expr {[$block getDbUnitsPerMicron] * 42 / 100}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
puts "bad revision: egr_ready\[1\] moved up by 0.42 um"
write_db $::env(OUT_DB)
