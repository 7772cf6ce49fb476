# ============================================================================
# eco_slew.tcl: buffers at load pins left over slew, ECO route
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit $cts_corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics_estimate

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $report_dir
name_incremental_congestion_report $report_dir/congestion_incremental.rpt

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

proc read_extracted {db} {
  global cts_corners
  set spef_dir [file rootname $::env(OUT_DB)]_spef
  file mkdir $spef_dir
  exec env IN_DB=$db SPEF_DIR=$spef_dir CORNERS=$cts_corners \
    openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl \
    > [file rootname $::env(OUT_DB)]_extract.log 2>@1
  foreach corner $cts_corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  file delete -force $spef_dir
}

# Pins over their slew limit, from the checker's own report. Any line that
# is neither a heading nor a violator stops the stage.
proc slew_violators {file} {
  report_check_types -max_slew -violators -digits 4 > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco_slew: unread line in $file: $line"
    }
    lappend pins $pin
  }
  close $channel
  return [lsort -unique $pins]
}

read_extracted $::env(IN_DB)
set violators [slew_violators $report_dir/eco_slew_before.txt]
puts "eco_slew: [llength $violators] pins over the slew limit: $violators"

# ----------------------------------------------------------------------------
# Buffers at the loads
# ----------------------------------------------------------------------------

# The repair rounds leave a few long nets whose far end is over the limit,
# mostly SRAM inputs with their limit of 0.6 ns. A buffer beside such a load
# pin drives only the last short wire, and the slack on these paths is large.
# A driver pin over the limit is left to sign-off with a warning.
#
# A buffer's input pin and the new route of its net can put another load of
# the same net over the limit (ceded, run R13: after buffers at four pins,
# u_len3's B_ADDR[3] came to 0.608 ns against 0.595 ns). Each pass therefore
# extracts the routed result and buffers what is still over, up to
# eco_slew_passes passes.
set eco_buffer      sg13g2_buf_4
set eco_slew_passes 3
set eco_report      $report_dir/drt_violations_eco_slew.rpt
set written 0
for {set pass 1} {$pass <= $eco_slew_passes && [llength $violators] > 0} {incr pass} {
  global_route -start_incremental
  set changed {}
  set count 0
  set prefix [expr {$pass == 1 ? "eco_slew" : "eco_slew$pass"}]
  foreach name $violators {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      puts "\[WARNING\] eco_slew: $name is not a load pin, left as it is"
      continue
    }
    set net  [$iterm getNet]
    set box  [$iterm getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $eco_buffer -net [$net getName] -load_pins [get_pins $name] \
      -location [list $x $y] -buffer_name ${prefix}_$safe -net_name ${prefix}_net_$safe
    lappend changed [$net getName] ${prefix}_net_$safe
    incr count
  }
  puts "eco_slew: pass $pass, $count buffers inserted"
  if {$count == 0} {
    global_route -end_incremental
    break
  }

  global_connect
  detailed_placement
  check_placement -verbose

  # The buffer's input net keeps its driver and loses the far load, so both
  # nets are routed again.
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_overflow_eco_slew.rpt
  name_incremental_congestion_report $report_dir/congestion_overflow_eco_slew.rpt

  detailed_route -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $eco_report
  set antenna_rounds 0
  while {[check_antennas -report_file $report_dir/antenna_eco_slew.rpt] > 0 && $antenna_rounds < $antenna_iterations} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $eco_report
    incr antenna_rounds
  }
  write_db $::env(OUT_DB)
  set written 1
  read_extracted $::env(OUT_DB)
  set violators [slew_violators $report_dir/eco_slew_pass$pass.txt]
  puts "eco_slew: pass $pass, [llength $violators] pins over the slew limit after: $violators"
}
if {!$written} {
  write_db $::env(OUT_DB)
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {!$written} {
  read_extracted $::env(OUT_DB)
}
set left [slew_violators $report_dir/eco_slew_after.txt]
set table $report_dir/eco_slew_timing.txt
set out [open $table w]
puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $cts_corners {
  puts $out [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
               [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
               [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $out
puts [exec cat $table]

set violations 0
if {[file exists $report_dir/drt_violations_eco_slew.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $report_dir/drt_violations_eco_slew.rpt]]
}
set antenna_nets [check_antennas -report_file $report_dir/antenna_eco_slew.rpt]
puts "eco_slew: [llength $left] pins over the slew limit after, DRT violations=$violations antenna_nets=$antenna_nets"
if {[llength $left] > 0 || $violations > 0 || $antenna_nets > 0} {
  puts "\[WARNING\] eco_slew: left [llength $left] slew pins ($left), $violations routing violations, $antenna_nets antenna nets"
}
