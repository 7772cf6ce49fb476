# ============================================================================
# eco_move.tcl: move buffers to their drivers on the paths that still miss
# ============================================================================
#
# The placement repair puts a buffer near the loads of a long net, so that
# the cell ahead of it drives the whole wire. Where that cell is weak, the
# stage is slow: the worst ceded path of run R17 (-0.005 ns after stage 5_6)
# has three such stages, each a cell without a larger size in the library
# driving a single buffer 98 to 144 um away (nand3_1 _30961_ into place13970,
# 34.6 fF, 0.524 ns plus 0.289 ns in the buffer; nand3_1 _28047_ into
# place14243, 36.3 fF, 0.449 ns; a221oi_1 _27939_ into place14596, 23.8 fF,
# 0.396 ns). Stage 5_6 cannot mend them: it cannot size those cells up, and the
# resizer refuses the buffer move on this database (RSZ-0074).
#
# This stage moves such a buffer next to its driver, so that the driver sees
# a short wire and the buffer drives the long one. A candidate is a buffer on
# the data part of a path below move_margin at a setup corner whose input net
# has that buffer as its only load, no port, and a driver pin at least
# move_min_distance um away. The moves are legalised, hold is repaired, the
# changed nets are routed again by ECO and the database is extracted again.
# The result is kept only if its extracted setup is better than the input's
# (the rule of stage 5_6); otherwise the input goes on unchanged. A database
# whose setup already has move_margin at every corner goes on unchanged.

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit $cts_corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics_estimate

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
file mkdir $report_dir
name_incremental_congestion_report $report_dir/congestion_incremental.rpt

set move_margin       0.10
set move_min_distance 30.0
set move_passes       2

# ----------------------------------------------------------------------------
# Extraction, tables and routing (as in eco_setup.tcl)
# ----------------------------------------------------------------------------

proc read_spef_files {spef_dir} {
  global cts_corners
  estimate_parasitics -placement
  foreach corner $cts_corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

proc read_extracted {db} {
  global cts_corners
  set spef_dir [file rootname $::env(OUT_DB)]_spef
  file delete -force $spef_dir
  file mkdir $spef_dir
  exec env IN_DB=$db SPEF_DIR=$spef_dir CORNERS=$cts_corners \
    openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl \
    > [file rootname $::env(OUT_DB)]_extract.log 2>@1
  read_spef_files $spef_dir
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
proc hold_wns {} {
  global cts_corners
  set wns 1e9
  foreach corner $cts_corners {
    set wns [expr {min($wns, [sta::worst_slack -min -corner $corner])}]
  }
  return $wns
}
proc better {a b} {
  lassign $a wa ta
  lassign $b wb tb
  expr {$wa > $wb + 0.001 || (abs($wa - $wb) <= 0.001 && $ta > $tb)}
}

proc route_eco {options} {
  global block
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set failed [catch {tee -quiet -variable route_log [list detailed_route {*}$options]} message]
    if {!$failed} {
      puts -nonewline $route_log
      return
    }
    puts -nonewline [regsub -all -line {^\[ERROR (DRT-1010|DRT-1231)\]} $route_log {eco_move: router refused (\1):}]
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
    puts "eco_move: attempt $attempt stopped on [llength $names] nets, their wires removed: $names"
  }
  error "detailed_route stopped five times"
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Returns a dict: buffer name -> {buffer driver-iterm distance-um}. The pins
# of a path run from its endpoint back to its start; the walk stops at the
# launching register, so that clock-tree buffers are never taken.
proc move_candidates {} {
  global move_margin move_min_distance cts_corners dbu
  set cands [dict create]
  foreach corner $cts_corners {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $move_margin -corner $corner]
    foreach path_end $ends {
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { break }
        if {![$iterm isInputSignal]} { continue }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
        set loads 0
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          } elseif {[$other isOutputSignal]} {
            set driver $other
          }
        }
        if {$loads != 1 || $driver eq "NULL"} { continue }
        lassign [pin_xy $driver] dx dy
        lassign [pin_xy $iterm] bx by
        set distance [expr {(abs($dx - $bx) + abs($dy - $by)) / double($dbu)}]
        if {$distance < $move_min_distance} { continue }
        dict set cands [$inst getName] [list $inst $driver $distance]
      }
    }
  }
  return $cands
}

# ----------------------------------------------------------------------------
# Pass
# ----------------------------------------------------------------------------

proc move_pass {pass} {
  global block report_dir eco_hold_margin cts_hold_buffer_percent drt_end_iteration
  global antenna_iterations antenna_diode antenna_ratio_margin
  set cands [move_candidates]
  puts "eco_move: pass $pass, [dict size $cands] buffers to move"
  if {[dict size $cands] == 0} {
    return {}
  }
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  global_route -start_incremental
  # Each buffer goes to the driver's row, abutting the driver on its east
  # side; the legaliser then finds the nearest free sites.
  dict for {name cand} $cands {
    lassign $cand buffer driver distance
    set cell [$driver getInst]
    lassign [$cell getLocation] x y
    $buffer setLocation [expr {$x + [[$cell getMaster] getWidth]}] $y
    puts [format "eco_move: %s (%s) moved to %s (%s), %.1f um away" $name \
            [[$buffer getMaster] getName] [$cell getName] [[$cell getMaster] getName] $distance]
  }
  detailed_placement
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  global_connect
  detailed_placement
  check_placement -verbose

  set changed [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    if {[info exists before($name)] && $before($name) eq $now} {
      continue
    }
    incr moved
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
  puts "eco_move: pass $pass, $moved instances new or moved, [dict size $changed] nets to route again"
  set eco_report $report_dir/drt_violations_eco_move.rpt
  global_route -end_incremental -congestion_report_file $report_dir/congestion_overflow_eco_move.rpt
  name_incremental_congestion_report $report_dir/congestion_overflow_eco_move.rpt
  set options [list -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $eco_report]
  file delete -force $eco_report
  route_eco $options
  set antenna_rounds 0
  while {[check_antennas -report_file $report_dir/antenna_eco_move.rpt] > 0 && $antenna_rounds < $antenna_iterations} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    global_connect
    route_eco $options
    incr antenna_rounds
  }
  if {![file exists $eco_report]} {
    error "eco_move: no router report after pass $pass"
  }
  return [list [dict size $cands] [regexp -all -line {^\s*violation type:} [exec cat $eco_report]]]
}

# ----------------------------------------------------------------------------
# Passes, best kept
# ----------------------------------------------------------------------------

read_extracted $::env(IN_DB)
slack_table $report_dir/eco_move_before.txt
set best_score [setup_score]
set best_pass 0
set pass 0
set result(0) [list 0 0 [check_antennas -report_file $report_dir/antenna_eco_move_pass0.rpt]]
set pass_db [file rootname $::env(OUT_DB)]_pass

while {[lindex [setup_score] 0] < $move_margin && $pass < $move_passes} {
  incr pass
  set outcome [move_pass $pass]
  if {[llength $outcome] == 0} {
    incr pass -1
    break
  }
  lassign $outcome moves violations
  write_db $pass_db$pass.odb
  read_extracted $pass_db$pass.odb
  slack_table $report_dir/eco_move_pass$pass.txt
  set result($pass) [list $moves $violations [check_antennas -report_file $report_dir/antenna_eco_move_pass$pass.rpt]]
  set score [setup_score]
  # A pass that breaks hold is not kept either.
  if {![better $score $best_score] || [hold_wns] < 0} {
    puts "eco_move: pass $pass ([format %.3f [lindex $score 0]] ns setup, [format %.3f [hold_wns]] ns hold) not kept, loop ends"
    break
  }
  set best_pass $pass
  set best_score $score
}

if {$best_pass == 0} {
  file copy -force $::env(IN_DB) $::env(OUT_DB)
  file copy -force $report_dir/eco_move_before.txt $report_dir/eco_move_after.txt
} else {
  file copy -force $pass_db$best_pass.odb $::env(OUT_DB)
  file copy -force $report_dir/eco_move_pass$best_pass.txt $report_dir/eco_move_after.txt
}
file copy -force $report_dir/antenna_eco_move_pass$best_pass.rpt $report_dir/antenna_eco_move.rpt
for {set p 1} {$p <= $pass} {incr p} {
  file delete -force $pass_db$p.odb
}
file delete -force [file rootname $::env(OUT_DB)]_spef

lassign $result($best_pass) moves violations antenna_nets
puts [exec cat $report_dir/eco_move_after.txt]
puts "eco_move: $pass passes, pass $best_pass kept, $moves buffers moved in it, DRT violations=$violations antenna_nets=$antenna_nets"
if {[lindex $best_score 0] < 0 || $violations > 0 || $antenna_nets > 0} {
  puts "\[WARNING\] eco_move: setup WNS [format %.3f [lindex $best_score 0]] ns, $violations routing violations, $antenna_nets antenna nets left"
}
