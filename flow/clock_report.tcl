# ============================================================================
# clock_report.tcl: clock arrival at every sink and slack, one corner
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

# One corner a session, as sign-off reads them. PARASITICS is placement
# (estimate), route (global-route estimate) or extract (from the wires).
set corner     $::env(CORNER)
set parasitics $::env(PARASITICS)
set report     $::env(REPORT)

read_db $::env(IN_DB)
read_kit $corner
set ::clock_tree_built 1
read_constraints
set_parasitics_estimate

switch $parasitics {
  placement { estimate_parasitics -placement }
  route     { estimate_parasitics -global_routing }
  extract   {
    # The extracted network reaches the timer only through a SPEF
    set spef_dir [file rootname $report]_spef
    file mkdir $spef_dir
    exec env IN_DB=$::env(IN_DB) SPEF_DIR=$spef_dir CORNERS=$corner \
      openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl > $spef_dir.log 2>@1
    read_spef $spef_dir/$corner.spef
    file delete -force $spef_dir
  }
  default   { puts "\[ERROR\] PARASITICS must be placement, route or extract"; exit 1 }
}

# ----------------------------------------------------------------------------
# Arrival at each clock pin
# ----------------------------------------------------------------------------

# The late rising arrival at every flop, latch and SRAM clock pin, derates
# included. Insertion delay is the latest of them, skew the spread.
set out [open $report w]
puts $out [format "%-8s %-8s %7s %9s %9s %9s %9s  %s" clock corner sinks min_ns max_ns skew_ns macro_ns latest_pin]
set failed 0
foreach clock $cts_clocks {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    puts "\[ERROR\] clock $clock has no sinks"
    exit 1
  }
  set earliest ""
  set latest   ""
  set macro_latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      puts "\[ERROR\] no clock arrival at [get_full_name $pin]"
      exit 1
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      if {$macro_latest eq "" || $arrival > $macro_latest} {
        set macro_latest $arrival
      }
    }
  }
  set skew [expr {$latest - $earliest}]
  puts $out [format "%-8s %-8s %7d %9.3f %9.3f %9.3f %9s  %s" $clock $corner [llength $pins] \
               $earliest $latest $skew [expr {$macro_latest eq "" ? "-" : [format %.3f $macro_latest]}] $latest_pin]
  puts [format "CLOCK %s corner=%s sinks=%d insertion_min=%.3f insertion_max=%.3f skew=%.3f" \
          $clock $corner [llength $pins] $earliest $latest $skew]
  if {$latest > $cts_insertion_limit || $skew > $cts_skew_limit} {
    set failed 1
  }
}
close $out

if {$failed} {
  puts "CLOCK over the limits of $cts_insertion_limit ns insertion or $cts_skew_limit ns skew at $corner"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts [format "TIMING corner=%s parasitics=%s setup_wns=%.3f setup_tns=%.3f hold_wns=%.3f hold_tns=%.3f" \
        $corner $parasitics [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
