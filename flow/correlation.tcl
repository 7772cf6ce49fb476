# ============================================================================
# correlation.tcl: global-route estimate against extracted slack
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit slow
set ::clock_tree_built 1
read_constraints
set_parasitics_estimate
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${signal_layer_min}-${signal_layer_max}
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extracted slack at the worst endpoints
# ----------------------------------------------------------------------------

set spef_dir [file rootname $::env(OUT_DB)]_spef
file mkdir $spef_dir
exec env IN_DB=$::env(IN_DB) SPEF_DIR=$spef_dir CORNERS=slow \
  openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl \
  > [file rootname $::env(OUT_DB)]_extract.log 2>@1
read_spef $spef_dir/slow.spef
file delete -force $spef_dir

set endpoint_count 100
set endpoints {}
set path_ends [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 \
                 -sort_by_slack]
foreach path_end [lrange $path_ends 0 [expr {$endpoint_count - 1}]] {
  lappend endpoints [$path_end pin]
}
if {[llength $endpoints] != $endpoint_count} {
  puts "\[ERROR\] correlation: [llength $endpoints] endpoints found, expected $endpoint_count"
  exit 1
}
foreach pin $endpoints {
  set extracted([get_full_name $pin]) [get_property $pin slack_max]
}

# ----------------------------------------------------------------------------
# The same endpoints on the stored global route
# ----------------------------------------------------------------------------

# The detailed router keeps the guides, from which the estimate is rebuilt.
estimate_parasitics -global_routing

set out [open $report_dir/correlation.txt w]
puts $out "Setup slack at the slow corner, worst $endpoint_count endpoints after detailed routing (ns)"
puts $out [format "%-48s %9s %9s %9s" endpoint extracted estimate difference]
set sum   0.0
set worst 0.0
set over  0
foreach pin $endpoints {
  set name       [get_full_name $pin]
  set estimate   [get_property $pin slack_max]
  set difference [expr {$estimate - $extracted($name)}]
  set sum        [expr {$sum + $difference}]
  set worst      [expr {max($worst, abs($difference))}]
  if {abs($difference) > 0.2} {
    incr over
  }
  puts $out [format "%-48s %9.3f %9.3f %9.3f" $name $extracted($name) $estimate $difference]
}
puts $out [format "correlation: mean difference %.3f ns, largest %.3f ns, %d of %d endpoints over 0.2 ns" \
             [expr {$sum / $endpoint_count}] $worst $over $endpoint_count]
close $out
puts [exec tail -n 1 $report_dir/correlation.txt]
