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
# pin gets a diode of its own, set beside the pin and legalised. On a routed
# database (an ECO) the changed nets are routed again.
#
# The stage writes reports/macro_diodes.txt: the pins by kind, the diodes
# added and how far legalisation took each from its pin.

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit slow

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $report_dir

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

# Each entry: net, pin name, pin centre (um), kind
set wanted {}
array set count {input,diode 0 input,driver 0 input,new 0 sink,diode 0 sink,new 0}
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
        if {[$sink_inst getMaster] eq $master || [[$sink_inst getMaster] isBlock] || ![$sink isInputSignal]} {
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

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && [llength $wanted] > 0} {
  global_route -start_incremental
}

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

set added {}
set changed {}
foreach item $wanted {
  lassign $item net pin point kind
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
  lassign $best entry site lx
  lassign $entry row x0 y0 x1 y1
  for {set k 0} {$k < $diode_sites} {incr k} {
    set taken([$row getName],[expr {$site + $k}]) 1
  }
  set name macro_diode_$next
  incr next
  set inst [odb::dbInst_create $block $diode_master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {int($lx)}] $y0
  $inst setPlacementStatus FIRM
  [$inst findITerm $diode_mterm] connect $net
  lappend added [list $inst $pin $point $kind]
  lappend changed $net
}
global_connect
detailed_placement
foreach item $added {
  [lindex $item 0] setPlacementStatus PLACED
}
check_placement -verbose

if {$routed && [llength $wanted] > 0} {
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_overflow_macro_diodes.rpt
  name_incremental_congestion_report $report_dir/congestion_overflow_macro_diodes.rpt
  set route_report $report_dir/drt_violations_macro_diodes.rpt
  detailed_route -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $route_report
  set violations 0
  if {[file exists $route_report]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $route_report]]
  }
  set antenna_nets [check_antennas -report_file $report_dir/antenna_macro_diodes.rpt]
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

set out [open $report_dir/macro_diodes.txt w]
puts $out "Antenna diodes at the SRAM pins (macro_diodes.tcl), [expr {$routed ? {routed database} : {before routing}}]"
puts $out [format "%-52s %6d" "SRAM input pins with a diode within $diode_reach um already" $count(input,diode)]
puts $out [format "%-52s %6d" "SRAM input pins with a driver within $diode_reach um" $count(input,driver)]
puts $out [format "%-52s %6d" "SRAM input pins given a diode" $count(input,new)]
puts $out [format "%-52s %6d" "gates on SRAM outputs with a diode within $diode_reach um" $count(sink,diode)]
puts $out [format "%-52s %6d" "gates on SRAM outputs given a diode" $count(sink,new)]
puts $out [format "%-52s %6.2f" "farthest new diode from its pin (um)" $far]
puts $out "farthest pin: [expr {$far_pin eq {} ? {none} : $far_pin}]"
puts $out [format "%-52s %6d" "new diodes farther than $diode_reach um from the pin" $beyond]
close $out
puts [exec cat $report_dir/macro_diodes.txt]

write_db $::env(OUT_DB)

# A diode that legalisation took beyond the reach protects its pin no better
# than the routed net would
if {$beyond > 0} {
  puts "\[ERROR\] macro_diodes: $beyond new diodes stand farther than $diode_reach um from their pin"
}
