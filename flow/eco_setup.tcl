# ============================================================================
# eco_setup.tcl: last setup repair on the routed database, ECO route
# ============================================================================
#
# The repair rounds of stage 5_3 converge by about half their miss a round
# (run R10, base: -0.756, -0.323, -0.200, -0.074 ns). This stage makes one
# more setup repair on the extracted wires of the routed database, keeps hold
# met, and routes only the nets that the repair touched. It does nothing but
# report when setup and hold are already met.

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit $cts_corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics_estimate

set block [ord::get_db_block]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# A net that the repair creates keeps the placement estimate read first;
# every other net takes its extraction (see route_repair.tcl).
proc read_extracted {db} {
  global cts_corners
  set spef_dir [file rootname $::env(OUT_DB)]_spef
  file mkdir $spef_dir
  exec env IN_DB=$db SPEF_DIR=$spef_dir CORNERS=$cts_corners \
    openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl \
    > [file rootname $::env(OUT_DB)]_extract.log 2>@1
  estimate_parasitics -placement
  foreach corner $cts_corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  file delete -force $spef_dir
}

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
}

proc timing_met {} {
  global cts_corners
  foreach corner $cts_corners {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
      return 0
    }
  }
  return 1
}

# The router can refuse an untouched net's old wire when it reads the routed
# design (DRT-1010, DRT-1231); such a net loses its wire and the route is
# started again, as in route_repair.tcl.
proc route_eco {options} {
  global block
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set failed [catch {tee -quiet -variable route_log [list detailed_route {*}$options]} message]
    if {!$failed} {
      puts -nonewline $route_log
      return
    }
    puts -nonewline [regsub -all -line {^\[ERROR (DRT-1010|DRT-1231)\]} $route_log {eco_setup: router refused (\1):}]
    set names {}
    foreach {match name} [regexp -all -inline -line {(?:DRT-1010|DRT-1231)\].* net (\S+)} "$route_log\n$message"] {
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
    puts "eco_setup: attempt $attempt stopped on [llength $names] nets, their wires removed: $names"
  }
  error "detailed_route stopped five times"
}

# The resizer stops with RSZ-0074 where it cannot build a net's tree from its
# global route (ceded trial, run R10: u_dequeue.rd2_pkt[0], whose route
# reached 1 of its 2 pins, also on a fresh global route). Holding each such
# net and repairing again did not converge on the ceded build of run R12
# (ten nets in turn, -0.62 to -0.44 ns), so the repair then goes on without
# buffering: sizing, pin swaps and cloning only.
proc repair_setup_eco {} {
  global eco_setup_margin
  set options [list -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal]
  set failed [catch {tee -quiet -variable repair_log [list repair_timing {*}$options]} message]
  if {!$failed} {
    puts -nonewline $repair_log
    return
  }
  puts -nonewline [regsub -all -line {^\[ERROR (RSZ-0074)\]} $repair_log {eco_setup: resizer refused (\1):}]
  if {![string match "*RSZ-0074*" $repair_log]} {
    error "repair_timing stopped: $message"
  }
  puts "eco_setup: repair goes on without buffering"
  repair_timing {*}$options -skip_buffering
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

read_extracted $::env(IN_DB)
slack_table $report_dir/eco_setup_before.txt

set eco_report $report_dir/drt_violations_eco_setup.rpt
set changed [dict create]
if {![timing_met]} {
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  global_route -start_incremental
  repair_setup_eco
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  global_connect
  detailed_placement
  check_placement -verbose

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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_setup: [dict size $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_overflow_eco_setup.rpt
  set options [list -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $eco_report]
  route_eco $options
  set antenna_rounds 0
  while {[check_antennas -report_file $report_dir/antenna_eco_setup.rpt] > 0 && $antenna_rounds < $antenna_iterations} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    global_connect
    route_eco $options
    incr antenna_rounds
  }
}
write_db $::env(OUT_DB)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

read_extracted $::env(OUT_DB)
slack_table $report_dir/eco_setup_after.txt
set violations 0
if {[file exists $eco_report] && [dict size $changed] > 0} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $eco_report]]
}
set antenna_nets [check_antennas -report_file $report_dir/antenna_eco_setup.rpt]
puts "eco_setup: [dict size $changed] nets routed again, DRT violations=$violations antenna_nets=$antenna_nets"
if {![timing_met] || $violations > 0 || $antenna_nets > 0} {
  puts "\[WARNING\] eco_setup: timing met [timing_met], $violations routing violations, $antenna_nets antenna nets left"
}
