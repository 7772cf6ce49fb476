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

set report        $report_dir/drt_violations.rpt
set route_options [list -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $report]
detailed_route {*}$route_options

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

# Violations left here go on to the repair stage, whose own routing of the
# changed nets can clear them. Sign-off's routing and DRC checks judge what
# remains.
if {$violations > 0 || $antenna_nets > 0} {
  puts "\[WARNING\] $violations routing violations and $antenna_nets antenna nets left"
}
