# ============================================================================
# probe_estimate_scale.tcl: global-route estimate against extraction, with the
# estimate's wire resistance and capacitance scaled
# ============================================================================
#
# A probe, not a flow stage and not a sign-off check. On a routed database it
# times the worst 100 setup endpoints at the slow corner on the extraction
# (as stage 5_2c does), then on the global-route estimate of the same guides
# with the estimate's per-layer capacitance and resistance multiplied by each
# pair of factors, and prints for each pair the mean and largest difference
# (estimate less extracted slack), the endpoints over 0.2 ns, and the mean
# differences of data arrival and capture clock arrival.
#
#   VARIANT=ceded THREADS=2 IN_DB=build/ceded/5_2_drt.odb SPEF=/tmp/x/slow.spef \
#   SCALES="1.0 1.0 1.15 1.0" [EST_SPEF=/tmp/est.spef] \
#   openroad -no_init -exit -threads 2 flow/probe_estimate_scale.tcl
#
# SCALES holds pairs of capacitance and resistance factors. SPEF is read if
# it exists and extracted there by flow/extract.tcl otherwise. EST_SPEF, if
# set, receives the unscaled estimate, for flow/probe_spef_ratio.py. The
# estimate of clock nets on global-route guides takes the layers' values as
# well, so the factors reach the clock nets too.

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit slow
set ::clock_tree_built 1
read_constraints
set_parasitics_estimate
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${signal_layer_min}-${signal_layer_max}

set spef $::env(SPEF)
if {![file exists $spef]} {
  file mkdir [file dirname $spef]
  exec env IN_DB=$::env(IN_DB) SPEF_DIR=[file dirname $spef] CORNERS=slow \
    openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl > [file dirname $spef]/extract.log 2>@1
}
read_spef $spef

# OpenSTA's path-end methods return seconds
set ns 1e9
set count 100
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $count} {
  puts "\[ERROR\] probe_estimate_scale: [llength $ends] endpoints found, expected $count"
  exit 1
}
set pins {}
foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
  set pin [$path_end pin]
  lappend pins $pin
  set extracted([get_full_name $pin]) \
    [list [$path_end slack] [$path_end data_arrival_time] [$path_end target_clk_delay]]
}
puts [format "probe: extracted worst slack %.3f ns, 100th %.3f ns" \
        [expr {$ns * [lindex $extracted([get_full_name [lindex $pins 0]]) 0]}] \
        [expr {$ns * [lindex $extracted([get_full_name [lindex $pins end]]) 0]}]]

proc measure {label} {
  global pins extracted count ns
  set slack 0.0
  set arrival 0.0
  set capture 0.0
  set largest 0.0
  set over 0
  foreach pin $pins {
    set path_end [lindex [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1] 0]
    lassign $extracted([get_full_name $pin]) e_slack e_arrival e_capture
    set difference [expr {$ns * ([$path_end slack] - $e_slack)}]
    set largest [expr {max($largest, abs($difference))}]
    if {abs($difference) > 0.2} {
      incr over
    }
    set slack   [expr {$slack + $difference}]
    set arrival [expr {$arrival + $ns * ([$path_end data_arrival_time] - $e_arrival)}]
    set capture [expr {$capture + $ns * ([$path_end target_clk_delay] - $e_capture)}]
  }
  puts [format "probe: %-14s mean %+.3f ns  largest %.3f ns  over 0.2 ns %3d of %d  arrival %+.3f ns  capture clock %+.3f ns" \
          $label [expr {$slack / $count}] $largest $over $count [expr {$arrival / $count}] [expr {$capture / $count}]]
}

foreach {c_scale r_scale} $::env(SCALES) {
  dict for {layer rc} $rc_fit_layers {
    lassign $rc r c
    set_layer_rc -layer $layer -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_scale}]
  }
  if {$c_scale == 1.0 && $r_scale == 1.0 && [info exists ::env(EST_SPEF)]} {
    estimate_parasitics -global_routing -spef_file $::env(EST_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
  measure "C x$c_scale R x$r_scale"
}
