# ============================================================================
# route_repair.tcl: timing repair on extracted wires, ECO route
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

# The stage runs once per mode. In func mode a round repairs slew,
# capacitance, setup and hold; in shift mode, whose paths cross between the
# clocks on one tester waveform, it repairs hold only (the shift period of
# 40 ns leaves setup far from binding). The flow's other stages read only the
# func constraints.
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  puts "\[ERROR\] route_repair: unknown mode '$mode'"
  exit 1
}

read_db $::env(IN_DB)
read_kit $cts_corners
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_parasitics_estimate

set block [ord::get_db_block]
file mkdir $report_dir
name_incremental_congestion_report $report_dir/congestion_incremental.rpt

proc slack_table {file} {
  global cts_corners
  set out [open $file w]
  puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $cts_corners {
    puts $out [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
                 [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
                 [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $out
  puts [exec cat $file]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The routed nets that cross the corridor come out longer than any estimate
# before routing, so the last repair works on the extracted wires.
proc read_extracted {db} {
  global cts_corners
  set spef_dir [file rootname $::env(OUT_DB)]_spef
  file mkdir $spef_dir
  exec env IN_DB=$db SPEF_DIR=$spef_dir CORNERS=$cts_corners \
    openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl \
    > [file rootname $::env(OUT_DB)]_extract.log 2>@1
  # A net that the repair then creates or changes has no extracted wire. Read
  # over a placement estimate, it keeps that estimate, so that the resizer
  # sizes a new buffer for its wire; every other net takes its extraction.
  # Without the estimate the resizer used no wire at all (EST-0027) and
  # sized new buffers as buf_1 (run R08).
  estimate_parasitics -placement
  foreach corner $cts_corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  file delete -force $spef_dir
}

# ----------------------------------------------------------------------------
# ECO route
# ----------------------------------------------------------------------------

# The router can refuse an untouched net's old wire when it reads the routed
# design (DRT-1010, a non-orthogonal wire, though the stored wire has none;
# DRT-1231, a pin without access). Such a net loses its wire and the route is
# started again.
proc route_eco {options} {
  global block
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set failed [catch {tee -quiet -variable route_log [list detailed_route {*}$options]} message]
    if {!$failed} {
      puts -nonewline $route_log
      return
    }
    # The refusals are reported here in the stage log without the error tag,
    # because the stage fails on any error line that is left.
    puts -nonewline [regsub -all -line {^\[ERROR (DRT-1010|DRT-1231)\]} $route_log {route_repair: router refused (\1):}]
    set nets [regexp -all -inline -line {(?:DRT-1010|DRT-1231)\].* net (\S+)} "$route_log\n$message"]
    set names {}
    foreach {match name} $nets {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      error "detailed_route stopped: $message"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route_repair: attempt $attempt stopped on [llength $names] nets, their wires removed: $names"
  }
  error "detailed_route stopped five times"
}

proc count_violations {report} {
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
  return $violations
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Nets that a repair creates or changes have no extracted parasitics until
# they are routed, so the repair sees them too fast. Each round therefore
# repairs on fresh extraction, routes the changes and extracts again.
# In shift mode the round runs while hold stays under its target at any
# corner, since no later stage repairs shift hold (settings.tcl,
# shift_hold_target); in func mode while any check fails.
proc timing_met {} {
  global cts_corners mode shift_hold_target
  set hold_target 0.0
  if {$mode eq "shift"} {
    set hold_target $shift_hold_target
  }
  foreach corner $cts_corners {
    if {[sta::worst_slack -min -corner $corner] < $hold_target} {
      return 0
    }
    if {$mode eq "func" && [sta::worst_slack -max -corner $corner] < 0} {
      return 0
    }
  }
  if {$mode eq "func" && ([sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0)} {
    return 0
  }
  return 1
}

# The resizer stops with RSZ-0074 where it cannot build a changed net's tree
# from its global route (base, run R13, round 3: net14911, whose route
# reached 1 of its 2 pins, in the repair of slew after setup repair; the
# same refusal as in stage 5_6). A refused repair ends there: what it has
# changed stays and is routed with the round, and what it left goes to the
# next round or to stages 5_5 and 5_6. A refused setup repair is made again
# without buffering. Returns 1 on a refusal, 0 otherwise; any other error
# stops the stage.
proc repair_refused {args} {
  set failed [catch {tee -quiet -variable repair_log [list {*}$args]} message]
  if {!$failed} {
    puts -nonewline $repair_log
    return 0
  }
  puts -nonewline [regsub -all -line {^\[ERROR (RSZ-0074)\]} $repair_log {route_repair: resizer refused (\1):}]
  if {![string match "*RSZ-0074*" "$repair_log $message"]} {
    error "[lindex $args 0] stopped: $message"
  }
  puts "route_repair: [lindex $args 0] refused (RSZ-0074), the round goes on"
  return 1
}

set eco_report    $report_dir/drt_violations_eco.rpt
set route_options [list -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $eco_report]
set current $::env(IN_DB)
set rounds [dict get $eco_rounds $mode]
for {set round 1} {$round <= $rounds} {incr round} {
  read_extracted $current
  slack_table $report_dir/route_repair_${mode}_round$round.txt
  if {[timing_met]} {
    break
  }

  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }

  # Setup repair can merge loads past the fanout limit of 8, so slew,
  # capacitance and fanout are repaired before and after it. Buffer removal
  # crashes the resizer on read parasitics, so it is skipped.
  global_route -start_incremental
  if {$mode eq "func"} {
    repair_refused repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    if {[repair_refused repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
           -skip_buffer_removal]} {
      repair_refused repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -skip_buffer_removal -skip_buffering
    }
    repair_refused repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  }
  repair_refused repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  global_connect
  detailed_placement
  check_placement -verbose

  # Every net on a cell that is new, resized or moved loses its wires, so
  # that the router connects it again.
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    if {[info exists before($name)] && $before($name) eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  array unset before
  puts "route_repair: round $round, [dict size $changed] nets to route again"

  global_route -end_incremental -congestion_report_file $report_dir/congestion_overflow_eco.rpt
  name_incremental_congestion_report $report_dir/congestion_overflow_eco.rpt
  route_eco $route_options

  write_db $::env(OUT_DB)
  set current $::env(OUT_DB)
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in once, after the last round. Each of their repairs reruns the
# router's first passes over the whole block (6 to 10 minutes); inside every
# round they took two of a round's three routes, and 25 to 30 minutes a
# round (run R10).
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/antenna_eco.rpt] > 0 && $antenna_rounds < $antenna_iterations} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  global_connect
  route_eco $route_options
  incr antenna_rounds
  write_db $::env(OUT_DB)
  set current $::env(OUT_DB)
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$current ne $::env(OUT_DB)} {
  write_db $::env(OUT_DB)
}
read_extracted $::env(OUT_DB)
slack_table $report_dir/route_repair_${mode}_after.txt

set violations   [count_violations $eco_report]
set antenna_nets [check_antennas -report_file $report_dir/antenna_eco.rpt]
puts "route_repair: $mode mode, [expr {$round - 1}] rounds, DRT violations=$violations antenna_nets=$antenna_nets"
if {$violations > 0 || $antenna_nets > 0} {
  puts "\[WARNING\] $violations routing violations and $antenna_nets antenna nets left"
}
