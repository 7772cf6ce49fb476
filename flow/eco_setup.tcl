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
name_incremental_congestion_report $report_dir/congestion_incremental.rpt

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
  read_spef_files $spef_dir
}

# The estimate first, then the extraction over it: a net without extracted
# wires keeps its estimate.
proc read_spef_files {spef_dir} {
  global cts_corners
  estimate_parasitics -placement
  foreach corner $cts_corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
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

# The setup repair of the rounds can string buffers of its own in series, each
# driving only the next, in a few microns: pure delay on the path it meant to
# repair (ceded 5_5 database of run R15: 43 buffers in four runs near
# x 1,320 um, y 1,400 um, fifteen of them on the worst path, about 1.7 ns).
# A run is two or more such buffers (named rebuffer*) within a box of
# chain_box um; all of them are removed before the repair, and the nets that
# they joined are routed again. Runs of two count since R17: the worst ceded
# path of R16 began with one (rebuffer27887 and rebuffer27774 after
# u_flow_update.x_hits[0], 0.285 ns). On the ceded 5_5 database of R15 that
# took pass 1 from -0.070 to -0.043 ns (trial E17a, 53 buffers in nine runs);
# keeping the last buffer of each run gave -0.032 ns in pass 1 and -0.068 ns
# in pass 2 (trial E17b), and is not used. The box is 100 um since run R25,
# whose ceded repair rounds strung 50 buffers (rebuffer30525 to
# rebuffer30475, after u_dequeue.rd2_pkt[0]) over 51.4 by 49.1 um, 5.2 ns of
# the worst path (-0.120 ns), which a box of 50 um let through.
set chain_box 100.0
set chain_min 2

proc chain_buffer {inst} {
  expr {$inst ne "NULL" && [string match rebuffer* [$inst getName]]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc net_driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc only_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return NULL }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}
}

# Returns the runs, each a list of instances from driver side to load side.
proc buffer_chains {} {
  global block chain_box chain_min
  set runs {}
  foreach inst [$block getInsts] {
    if {![chain_buffer $inst]} { continue }
    set before [net_driver [input_net $inst]]
    if {[chain_buffer $before] && [only_load [output_net $before]] eq $inst} { continue }
    set run [list $inst]
    set load [only_load [output_net $inst]]
    while {[chain_buffer $load]} {
      lappend run $load
      set load [only_load [output_net $load]]
    }
    if {[llength $run] < $chain_min} { continue }
    set xs {}
    set ys {}
    foreach member $run {
      lassign [$member getOrigin] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    if {([lindex $xs end] - [lindex $xs 0]) <= $chain_box * $dbu
        && ([lindex $ys end] - [lindex $ys 0]) <= $chain_box * $dbu} {
      lappend runs $run
    }
  }
  return $runs
}

# Removes the runs: the loads of each run's last buffer move to the net that
# feeds its first, and the buffers and the nets between them go. The edits go
# through the netlist, so that the incremental global route marks the joined
# net for routing (remove_buffers, which merges the nets instead, stops the
# incremental global route with GRT-0703 on the ceded database of run R15).
# The joined net takes the placement estimate, as every net that the repair
# changes. Returns the joined nets' names.
proc remove_chains {} {
  global block
  set joined {}
  set removed 0
  foreach run [buffer_chains] {
    set head [lindex $run 0]
    set tail [lindex $run end]
    set feed [input_net $head]
    set out [output_net $tail]
    if {$feed eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]] > 0} {
      puts "eco_setup: buffer run of [llength $run] at [$head getName] kept (a port on its ends)"
      continue
    }
    puts "eco_setup: buffer run of [llength $run], [$head getName] to [$tail getName], removed"
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set nets {}
    foreach member $run {
      lappend nets [output_net $member]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    foreach member $run {
      odb::dbInst_destroy $member
      incr removed
    }
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    lappend joined [$feed getName]
  }
  if {$removed > 0} {
    # The edits leave the estimate of the changed nets out of date, which
    # repair_timing refuses (EST-0104): estimate again, read the extraction
    # of the unchanged nets over it, and estimate the joined nets once more.
    read_spef_files [file rootname $::env(OUT_DB)]_spef
    foreach name $joined {
      est::estimate_parasitic_net [sta::find_net $name]
    }
  }
  puts "eco_setup: $removed buffers in runs removed"
  return [lsort -unique $joined]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each pass repairs on the extracted wires, routes the changed nets and
# extracts again; the nets that a repair changes are estimated, and the
# estimate was 0.21 ns better than the extraction after the route on the worst
# ceded path (trial E16a, one pass on the ceded 5_5 database of run R15:
# +0.139 ns estimated, -0.070 ns extracted), so a pass may leave a miss that
# the next one sees. Since stage 5_7 moves the far buffers of weak drivers,
# one pass serves: on the ceded 5_5 database of run R15, three passes and
# stage 5_7 gave +0.113 ns (run R19), and one pass (-0.043 ns) and stage 5_7
# gave +0.113 ns as well (trial E20a), while passes 2 and 3 took about
# 1,300 s of the build's longest chain.
set eco_passes 1

proc eco_pass {pass} {
  global block report_dir eco_hold_margin cts_hold_buffer_percent drt_end_iteration
  global antenna_iterations antenna_diode antenna_ratio_margin
  set eco_report $report_dir/drt_violations_eco_setup.rpt
  set changed [dict create]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  global_route -start_incremental
  set chain_ends [remove_chains]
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
  foreach name $chain_ends {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # A pin swap leaves the cell's master and place as they were, so its nets
  # are not in this count; the incremental global route marks them on the
  # connection change and the router connects them again (trial E16b on the
  # ceded 5_5 database of run R15: every signal pin of the written database
  # lies under a wire of its own net, read by a probe script; its pass 2 had
  # 14 swaps and no counted net).
  puts "eco_setup: pass $pass, [dict size $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_overflow_eco_setup.rpt
  name_incremental_congestion_report $report_dir/congestion_overflow_eco_setup.rpt
  set options [list -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $eco_report]
  file delete -force $eco_report
  route_eco $options
  set antenna_rounds 0
  while {[check_antennas -report_file $report_dir/antenna_eco_setup.rpt] > 0 && $antenna_rounds < $antenna_iterations} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    global_connect
    route_eco $options
    incr antenna_rounds
  }
  # The router's report holds what is left after its last run; a missing
  # report after a route is a failure, not a zero.
  if {![file exists $eco_report]} {
    error "eco_setup: no router report after pass $pass"
  }
  return [list [dict size $changed] [regexp -all -line {^\s*violation type:} [exec cat $eco_report]]]
}

# A pass whose result is not better than the best so far (setup WNS by more
# than 1 ps, or equal WNS and smaller TNS) ends the loop, and the best pass's
# database is the stage's output (trial E16b on the ceded 5_5 database of run
# R15: pass 1 -0.070 ns, pass 2 -0.041 ns, pass 3 -0.043 ns with TNS going
# from -0.061 to -0.140 ns). With runs of two removed (trial E17a): -0.043,
# -0.017 and -0.005 ns; a fourth pass on that result went to -0.082 ns
# (trial E17c). One pass is made since trial E20a (above).
proc setup_score {} {
  global cts_corners
  set wns 1e9
  set tns 0.0
  foreach corner $cts_corners {
    set wns [expr {min($wns, [sta::worst_slack -max -corner $corner])}]
    set tns [expr {$tns + [sta::total_negative_slack -max -corner $corner]}]
  }
  return [list $wns $tns]
}
proc better {a b} {
  lassign $a wa ta
  lassign $b wb tb
  expr {$wa > $wb + 0.001 || (abs($wa - $wb) <= 0.001 && $ta > $tb)}
}

read_extracted $::env(IN_DB)
slack_table $report_dir/eco_setup_before.txt
# The input's router markers are counted by the stage that routed it.
set result(0) [list 0 [check_antennas -report_file $report_dir/antenna_eco_setup_pass0.rpt]]

set pass 0
set best_pass 0
set best_score [setup_score]
set nets_routed 0
set pass_db [file rootname $::env(OUT_DB)]_pass
while {![timing_met] && $pass < $eco_passes} {
  incr pass
  lassign [eco_pass $pass] nets violations
  incr nets_routed $nets
  file delete -force [file rootname $::env(OUT_DB)]_spef
  write_db $pass_db$pass.odb
  read_extracted $pass_db$pass.odb
  slack_table $report_dir/eco_setup_pass$pass.txt
  set result($pass) [list $violations [check_antennas -report_file $report_dir/antenna_eco_setup_pass$pass.rpt]]
  set score [setup_score]
  if {![better $score $best_score]} {
    puts "eco_setup: pass $pass ([format %.3f [lindex $score 0]] ns) not better than pass $best_pass, loop ends"
    break
  }
  set best_pass $pass
  set best_score $score
}
if {$pass == 0} {
  write_db $::env(OUT_DB)
} elseif {$best_pass == 0} {
  file copy -force $::env(IN_DB) $::env(OUT_DB)
} else {
  file copy -force $pass_db$best_pass.odb $::env(OUT_DB)
}
if {$best_pass == 0} {
  file copy -force $report_dir/eco_setup_before.txt $report_dir/eco_setup_after.txt
} else {
  file copy -force $report_dir/eco_setup_pass$best_pass.txt $report_dir/eco_setup_after.txt
}
lassign $result($best_pass) violations antenna_nets
file copy -force $report_dir/antenna_eco_setup_pass$best_pass.rpt $report_dir/antenna_eco_setup.rpt
for {set p 1} {$p <= $pass} {incr p} {
  file delete -force $pass_db$p.odb
}
file delete -force [file rootname $::env(OUT_DB)]_spef

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The tables and counts are those of the database written (the best pass).
puts [exec cat $report_dir/eco_setup_after.txt]
set setup_met [expr {[lindex $best_score 0] >= 0}]
puts "eco_setup: $pass passes, pass $best_pass kept, $nets_routed nets routed again, DRT violations=$violations antenna_nets=$antenna_nets"
if {!$setup_met || $violations > 0 || $antenna_nets > 0} {
  puts "\[WARNING\] eco_setup: setup met $setup_met, $violations routing violations, $antenna_nets antenna nets left"
}
