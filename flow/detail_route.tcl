# ============================================================================
# detail_route.tcl: detailed route, violations and antennas
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit slow

set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${signal_layer_min}-${signal_layer_max}
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

proc violating_nets {report} {
  set names {}
  if {[file exists $report]} {
    set file [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
      lappend names $name
    }
    close $file
  }
  return [lsort -unique $names]
}

set report        $report_dir/drt_violations.rpt
set route_options [list -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $report]
detailed_route {*}$route_options

# A violation that the router's own repair leaves after its last iteration
# (a short against an SRAM's edge, by a net that crosses over the macro row)
# goes with the wires of its nets, which are then routed again alone.
set block  [ord::get_db_block]
set ripups 0
while {[llength [violating_nets $report]] > 0 && $ripups < $drt_ripup_rounds} {
  set names [violating_nets $report]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "detail_route: [llength $names] nets with violations routed again: $names"
  detailed_route {*}$route_options
  incr ripups
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in where the routed wires still break the ratio, and only the
# nets around them are routed again.
set rounds 0
while {[check_antennas -report_file $report_dir/antenna.rpt] > 0 && $rounds < $antenna_iterations} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route {*}$route_options
  incr rounds
}
set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "DRT violations=$violations antenna_nets=$antenna_nets antenna_rounds=$rounds"

write_db $::env(OUT_DB)

if {$violations > 0 || $antenna_nets > 0} {
  file copy -force $::env(OUT_DB) [file rootname $::env(OUT_DB)]_unclean.odb
  puts "\[ERROR\] $violations routing violations and $antenna_nets antenna nets left"
}
