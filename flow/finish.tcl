# ============================================================================
# finish.tcl: fill, final checks, views and GDS
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit slow

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set final [file rootname $::env(OUT_DB)]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net
set antenna_nets [check_antennas -report_file $report_dir/antenna_final.rpt]
if {$antenna_nets > 0} {
  puts "\[ERROR\] $antenna_nets nets break the antenna rules"
}

# ----------------------------------------------------------------------------
# Cell count and utilisation
# ----------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $fill_cells} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set out [open $report_dir/final_area.txt w]
puts $out [format "%-24s %12d" standard_cells $cells]
puts $out [format "%-24s %12d" fill_cells $fill]
puts $out [format "%-24s %12.0f" cell_area_um2 $cell_area]
puts $out [format "%-24s %12.0f" macro_area_um2 $macro_area]
puts $out [format "%-24s %12.0f" core_area_um2 $core_area]
puts $out [format "%-24s %12.2f" utilisation_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $out
puts [exec cat $report_dir/final_area.txt]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $::env(OUT_DB)
write_def $final.def
write_verilog -remove_cells $fill_cells $final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The LEFs are passed with absolute paths, because KLayout would look for
# them beside the DEF and stream a layout without vias, with only a warning.
set lefs [kit_lefs]
set gds_files [list $cell_gds]
foreach macro $sram_macros {
  lappend gds_files $sram_dir/gds/$macro.gds
}
set stream_log [exec klayout -zz -r flow/stream_gds.py \
                  -rd def_file=$final.def -rd top=$top_module \
                  -rd lef_files=[join $lefs ,] -rd gds_files=[join $gds_files ,] \
                  -rd map_file=$layer_map -rd tech_file=$klayout_tech \
                  -rd out_file=$final.gds 2>@1]
puts $stream_log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Routed layout with the supply grid hidden. The wires make the picture
# large, so it is drawn smaller until it stays under 300 kB.
if {![info exists ::env(DISPLAY)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
set ::routed_picture $report_dir/routed.png
set ::routed_width   $picture_width
gui::show {
  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  save_image -width $::routed_width $::routed_picture
  while {[file size $::routed_picture] > 300000 && $::routed_width > 200} {
    set ::routed_width [expr {$::routed_width * 4 / 5}]
    save_image -width $::routed_width $::routed_picture
  }
} false
if {[file size $routed_picture] > 300000} {
  puts "\[ERROR\] $routed_picture is over 300 kB"
}

# ----------------------------------------------------------------------------
# Clock and slack from the extracted wires
# ----------------------------------------------------------------------------

# One session a corner, from the final database
foreach corner {slow typ fast} {
  set log [exec env IN_DB=$::env(OUT_DB) CORNER=$corner PARASITICS=extract \
             REPORT=$report_dir/clock_final_$corner.txt \
             openroad -no_init -exit -threads $::env(THREADS) flow/clock_report.tcl 2>@1]
  puts [join [lsearch -all -inline -regexp [split $log "\n"] {^(CLOCK|TIMING|\[ERROR)}] "\n"]
}
