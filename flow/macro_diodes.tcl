# ============================================================================
# macro_diodes.tcl: an antenna diode beside each SRAM input and each gate
# that an SRAM output drives
# ============================================================================
#
# The kit's SRAM views give each pin its partial metal area and gate area on
# Metal2 only, and the global router's own antenna check (check_antennas)
# sees neither the metal nor the gates inside the macro. In the GDS, a gate
# inside an SRAM can therefore gather more metal than the technology LEF's
# ratio of 200 allows, where the routed net climbs to Metal3 or Metal4 before
# it joins its driver: a driver or diode counts only from the metal that joins
# it. The SRAM's own wire takes up to 41% of that ratio (ANTENNAPARTIALMETAL
# AREA up to 16.4 um2 against 0.20 um2 of gate). A diode beside the pin joins
# the net by the short wire to the pin, whatever route the rest of the net
# takes. The same holds the other way for a gate that an SRAM output drives,
# since the SRAM's driver joins its pin on Metal2 only.
#
# A pin counts as protected where its net has, within diode_reach of the pin,
# an antenna diode or a standard cell's output with a drain area above the
# layout deck's diode threshold (diode_min_area): each tie cell stands beside
# the one SRAM pin it drives (detail_place.tcl), and its drain of 0.30 um2
# (tielo) or 0.39 um2 (tiehi) joins the net there as a diode does. Every other
# pin gets a diode of its own, set beside the pin and legalised.
#
# Stage 4_2 runs this before routing. Stage 5_8 runs it again on the routed
# database after the last ECO, since a repair can put a new driver ahead of
# an SRAM pin and leave the diode on the old net: there it adds only what is
# missing, and routes again, by ECO, the nets of every cell that it added or
# that legalisation moved. With nothing missing it writes the database
# unchanged.
#
# The stage writes reports/<stage>.txt: the pins by kind, the diodes added
# and how far each stands from its pin.

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit $cts_corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics_estimate

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(OUT_DB)]]
file mkdir $report_dir
name_incremental_congestion_report $report_dir/congestion_incremental.rpt

# A diode or driver this close to the pin (um, Manhattan distance between the
# pin's centre and the cell's outline) protects it
set diode_reach    20.0
# The layout deck counts a diffusion joined to the net as a diode above this
# area (um2)
set diode_min_area 0.16

set diode_master [$db findMaster $antenna_diode]
if {$diode_master eq "NULL"} {
  error "macro_diodes: no master $antenna_diode"
}
set diode_mterm ""
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_mterm [$mterm getName]
  }
}
if {$diode_mterm eq ""} {
  error "macro_diodes: $antenna_diode has no signal pin"
}

# Drain area of each standard-cell output pin (um2), as the kit's LEF views
# give it (ANTENNADIFFAREA). OpenROAD keeps the figure but gives Tcl no way
# to read it, so the LEF is read here. A LEF without any such figure stops
# the stage.
array set drain_area {}
foreach lef [kit_lefs] {
  set channel [open $lef]
  set macro ""
  set pin ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area] && $macro ne "" && $pin ne ""} {
      set key $macro/$pin
      if {![info exists drain_area($key)] || $area > $drain_area($key)} {
        set drain_area($key) $area
      }
    }
  }
  close $channel
}
if {[array size drain_area] == 0} {
  error "macro_diodes: no ANTENNADIFFAREA in the kit's LEF views"
}

proc diff_area {mterm} {
  global drain_area
  set key [[$mterm getMaster] getName]/[$mterm getName]
  if {[info exists drain_area($key)]} {
    return $drain_area($key)
  }
  return 0.0
}

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Manhattan distance (um) from a point to an instance's outline
proc distance_to {point inst} {
  global dbu
  lassign $point x y
  set box [$inst getBBox]
  set dx [expr {max(0.0, max([$box xMin] / double($dbu) - $x, $x - [$box xMax] / double($dbu)))}]
  set dy [expr {max(0.0, max([$box yMin] / double($dbu) - $y, $y - [$box yMax] / double($dbu)))}]
  return [expr {$dx + $dy}]
}

# What protects a pin at point on net: "diode", "driver" or ""
proc protection {net point} {
  global antenna_diode diode_reach diode_min_area
  set found ""
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getName] eq $antenna_diode} {
      if {[distance_to $point $inst] <= $diode_reach} {
        return diode
      }
    } elseif {[$iterm isOutputSignal] && [diff_area [$iterm getMTerm]] > $diode_min_area} {
      if {[distance_to $point $inst] <= $diode_reach} {
        set found driver
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Pins that need a diode
# ----------------------------------------------------------------------------

# Each entry: net, pin name, pin centre (um), kind. Fills count() with the
# pins by kind and protection.
proc find_wanted {} {
  global block antenna_diode macro_count count
  array set count {input,diode 0 input,driver 0 input,new 0 sink,diode 0 sink,new 0}
  set wanted {}
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set point [centre [$iterm getBBox]]
      if {$io eq "INPUT"} {
        set kind [protection $net $point]
        if {$kind ne ""} {
          incr count(input,$kind)
          continue
        }
        lappend wanted [list $net $pin $point input]
        incr count(input,new)
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {[[$sink_inst getMaster] isBlock] || ![$sink isInputSignal]} {
            continue
          }
          if {[[$sink_inst getMaster] getName] eq $antenna_diode} {
            continue
          }
          set sink_point [centre [$sink getBBox]]
          if {[protection $net $sink_point] eq "diode"} {
            incr count(sink,diode)
            continue
          }
          lappend wanted [list $net [$sink_inst getName]/[[$sink getMTerm] getName] $sink_point sink]
          incr count(sink,new)
        }
      }
    }
  }
  if {$macros != $macro_count} {
    error "macro_diodes: $macros macros found, $macro_count expected"
  }
  return $wanted
}

# ----------------------------------------------------------------------------
# Diode sites
# ----------------------------------------------------------------------------

# Names continue after the highest number that an earlier run of this stage
# left
set next 0
foreach inst [$block getInsts] {
  if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number]} {
    set next [expr {max($next, $number + 1)}]
  }
}

# Each diode takes the free site nearest its pin, counted among the diodes
# alone: it is then fixed while the placer legalises the cells it covers, so
# that the tie and capture cells in front of the pins, not the diodes, move.
# Legalised among the other cells instead, a quarter of base's 1,523 diodes
# landed 20 to 54 um from their pins, behind the rows of tie and capture
# cells.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set diode_sites [expr {int(ceil(double([$diode_master getWidth]) / $site_width))}]
set search_sites 200
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [lsort -real -index 2 $rows]
# Occupied sites by row name
array set taken {}
proc mark_taken {inst} {
  global rows taken site_width
  lassign [$inst getLocation] ix iy
  set width [[$inst getMaster] getWidth]
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {$y0 == $iy && $ix >= $x0 && $ix < $x1} {
      set first [expr {($ix - $x0) / $site_width}]
      set sites [expr {int(ceil(double($width) / $site_width))}]
      for {set k 0} {$k < $sites} {incr k} {
        set taken([$row getName],[expr {$first + $k}]) 1
      }
      return
    }
  }
}

# The cells on the SRAMs' signal nets, drivers, tie cells and capture cells,
# stay where they are: their sites are taken, and they are fixed while the
# placer legalises, so that a tie cell or a gate does not leave the reach of
# the SRAM pin or of the diode beside it. The diodes already there are taken
# too.
set kept {}
set kept_names [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [dict exists $kept_names [$cell getName]]} {
        continue
      }
      dict set kept_names [$cell getName] 1
      lappend kept [list $cell [$cell getPlacementStatus]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_diode && ![dict exists $kept_names [$inst getName]]} {
    lappend kept [list $inst [$inst getPlacementStatus]]
  }
}
foreach entry $kept {
  mark_taken [lindex $entry 0]
}

proc free_site {row_entry x} {
  global taken site_width diode_sites search_sites
  lassign $row_entry row x0 y0 x1 y1
  set name [$row getName]
  set last [expr {($x1 - $x0) / $site_width - $diode_sites}]
  if {$last < 0} {
    return ""
  }
  set want [expr {int(round(($x - $x0) / double($site_width)))}]
  set want [expr {min(max($want, 0), $last)}]
  for {set step 0} {$step <= $search_sites} {incr step} {
    foreach site [list [expr {$want - $step}] [expr {$want + $step}]] {
      if {$site < 0 || $site > $last} {
        continue
      }
      set clear 1
      for {set k 0} {$k < $diode_sites} {incr k} {
        if {[info exists taken($name,[expr {$site + $k}])]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $site
      }
    }
  }
  return ""
}

# A diode, fixed on the free site nearest the pin at point
proc place_diode {net pin point} {
  global rows dbu diode_sites site_width taken next block diode_master diode_mterm
  lassign $point px py
  set px_dbu [expr {$px * $dbu}]
  set py_dbu [expr {$py * $dbu}]
  set best ""
  set best_distance 1e30
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    set dy [expr {max(0.0, max($y0 - $py_dbu, $py_dbu - $y1))}]
    if {$dy >= $best_distance} {
      continue
    }
    set site [free_site $entry [expr {$px_dbu - $diode_sites * $site_width / 2.0}]]
    if {$site eq ""} {
      continue
    }
    set lx [expr {$x0 + $site * $site_width}]
    set dx [expr {max(0.0, max($lx - $px_dbu, $px_dbu - ($lx + $diode_sites * $site_width)))}]
    if {$dx + $dy < $best_distance} {
      set best_distance [expr {$dx + $dy}]
      set best [list $entry $site $lx]
    }
  }
  if {$best eq ""} {
    error "macro_diodes: no free site for the diode of $pin"
  }
  global diode_reach
  if {$best_distance / $dbu > $diode_reach} {
    puts [format "\[WARNING\] macro_diodes: the nearest free site for the diode of %s is %.2f um away" \
            $pin [expr {$best_distance / $dbu}]]
  }
  lassign $best entry site lx
  lassign $entry row x0 y0 x1 y1
  for {set k 0} {$k < $diode_sites} {incr k} {
    set taken([$row getName],[expr {$site + $k}]) 1
  }
  set inst [odb::dbInst_create $block $diode_master macro_diode_$next]
  incr next
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {int($lx)}] $y0
  $inst setPlacementStatus FIRM
  [$inst findITerm $diode_mterm] connect $net
  return $inst
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A round adds the diodes that the pins lack; another round follows only if
# legalisation left a pin without protection, up to diode_rounds rounds. A
# pin whose diode stands beyond the reach, where the rows in front of a dense
# pin group are full, keeps that diode, is listed with a warning and counted
# in the report.
set diode_rounds 4
set added {}
set round_counts {}
set round 0
# A pin whose diode found no free site within the reach gets no second one
set given [dict create]
while {1} {
  array set new_count {input 0 sink 0}
  set wanted [find_wanted]
  if {$round == 0} {
    array set first_count [array get count]
  }
  if {[llength $wanted] == 0} {
    break
  }
  incr round
  set names {}
  foreach item [lrange $wanted 0 9] {
    lappend names [lindex $item 1]
  }
  puts "macro_diodes: round $round, [llength $wanted] pins without a diode or driver: $names[expr {[llength $wanted] > 10 ? { ...} : {}}]"
  if {$round > $diode_rounds} {
    error "macro_diodes: [llength $wanted] pins still without a diode after $diode_rounds rounds"
  }
  if {$round == 1 && $routed} {
    foreach inst [$block getInsts] {
      set before([$inst getName]) [list {*}[$inst getOrigin] [$inst getOrient]]
    }
    global_route -start_incremental
  }
  foreach item $wanted {
    lassign $item net pin point kind
    if {[dict exists $given $pin]} {
      continue
    }
    dict set given $pin 1
    lappend added [list [place_diode $net $pin $point] $pin $point $kind]
    incr new_count($kind)
  }
  if {$new_count(input) + $new_count(sink) == 0} {
    break
  }
  lappend round_counts [list $round $new_count(input) $new_count(sink)]
  global_connect
  foreach entry $kept {
    [lindex $entry 0] setPlacementStatus FIRM
  }
  detailed_placement
  foreach entry $kept {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}
foreach item $added {
  [lindex $item 0] setPlacementStatus PLACED
}
check_placement -verbose
set unreached [llength [find_wanted]]

# The router can refuse a pin that it finds no access to (DRT-1010,
# DRT-1231) on a net that the ECO did not touch; that net's wires are
# removed and the route runs again, five times at most (as in eco_setup.tcl).
proc route_again {options} {
  global block
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set failed [catch {tee -quiet -variable route_log [list detailed_route {*}$options]} message]
    if {!$failed} {
      puts -nonewline $route_log
      return
    }
    puts -nonewline [regsub -all -line {^\[ERROR (DRT-1010|DRT-1231)\]} $route_log {macro_diodes: router refused (\1):}]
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
    puts "macro_diodes: attempt $attempt stopped on [llength $names] nets, their wires removed: $names"
  }
  error "detailed_route stopped five times"
}

if {$routed && [llength $added] > 0} {
  set touched [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list {*}[$inst getOrigin] [$inst getOrient]]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "macro_diodes: $moved instances new or moved, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_overflow_$stage.rpt
  name_incremental_congestion_report $report_dir/congestion_overflow_$stage.rpt
  set route_report $report_dir/drt_violations_$stage.rpt
  set options [list -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $route_report]
  file delete -force $route_report
  route_again $options
  set antenna_rounds 0
  while {[check_antennas -report_file $report_dir/antenna_$stage.rpt] > 0 && $antenna_rounds < $antenna_iterations} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    global_connect
    route_again $options
    incr antenna_rounds
  }
  if {![file exists $route_report]} {
    error "macro_diodes: no router report"
  }
  set violations [regexp -all -line {^\s*violation type:} [exec cat $route_report]]
  set antenna_nets [check_antennas -report_file $report_dir/antenna_$stage.rpt]
  puts "macro_diodes: DRT violations=$violations antenna_nets=$antenna_nets"
  if {$violations > 0 || $antenna_nets > 0} {
    puts "\[WARNING\] macro_diodes: $violations routing violations and $antenna_nets antenna nets left"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set far 0.0
set far_pin ""
set beyond 0
foreach item $added {
  lassign $item inst pin point kind
  set d [distance_to $point $inst]
  if {$d > $far} {
    set far $d
    set far_pin $pin
  }
  if {$d > $diode_reach} {
    incr beyond
  }
}

set out [open $report_dir/$stage.txt w]
puts $out "Antenna diodes at the SRAM pins (macro_diodes.tcl, stage $stage), [expr {$routed ? {routed database} : {before routing}}]"
puts $out "On entry:"
puts $out [format "  %-52s %6d" "SRAM input pins with a diode within $diode_reach um" $first_count(input,diode)]
puts $out [format "  %-52s %6d" "SRAM input pins with a driver within $diode_reach um" $first_count(input,driver)]
puts $out [format "  %-52s %6d" "SRAM input pins without either" $first_count(input,new)]
puts $out [format "  %-52s %6d" "gates on SRAM outputs with a diode within $diode_reach um" $first_count(sink,diode)]
puts $out [format "  %-52s %6d" "gates on SRAM outputs without one" $first_count(sink,new)]
foreach entry $round_counts {
  lassign $entry r inputs sinks
  puts $out [format "Round %d: %d diodes at SRAM inputs, %d at gates on SRAM outputs" $r $inputs $sinks]
}
puts $out "On exit:"
puts $out [format "  %-52s %6d" "SRAM input pins with a diode within $diode_reach um" $count(input,diode)]
puts $out [format "  %-52s %6d" "SRAM input pins with a driver within $diode_reach um" $count(input,driver)]
puts $out [format "  %-52s %6d" "gates on SRAM outputs with a diode within $diode_reach um" $count(sink,diode)]
puts $out [format "  %-52s %6d" "diodes added" [llength $added]]
puts $out [format "  %-52s %6.2f" "farthest added diode from its pin (um)" $far]
puts $out "  farthest pin: [expr {$far_pin eq {} ? {none} : $far_pin}]"
puts $out [format "  %-52s %6d" "added diodes farther than $diode_reach um from the pin" $beyond]
puts $out [format "  %-52s %6d" "pins with no diode or driver within $diode_reach um" $unreached]
close $out
puts [exec cat $report_dir/$stage.txt]

write_db $::env(OUT_DB)
