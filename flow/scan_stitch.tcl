# ============================================================================
# scan_stitch.tcl: scan chains stitched by placement
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit slow
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "\[ERROR\] $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set register_clock_flops [dict create]
foreach cell [all_registers -clock $scan_register_clock -cells] {
  dict set register_clock_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_clock_flops [dict create]
foreach cell [all_registers -clock $scan_core_clock -cells] {
  dict set core_clock_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $register_clock_flops $name]} {
    set clock_of($name) $scan_register_clock
  } elseif {[dict exists $core_clock_flops $name]} {
    set clock_of($name) $scan_core_clock
  } else {
    fail "scan flop $name is clocked by neither $scan_core_clock nor $scan_register_clock"
  }
  set location($name) [centre $inst]
  lappend flops $name
}

# ----------------------------------------------------------------------------
# Synchroniser pairs
# ----------------------------------------------------------------------------

# A synchroniser's first stage is kept right in front of the flop that it
# feeds, so that its output reaches only that flop and no chain ends on it.
# The pair then moves as one unit, at the place of its second stage.
set follower [dict create]
foreach name $flops {
  if {![string match $scan_sync_first_stage $name]} {
    continue
  }
  set net [[[$block findInst $name] findITerm Q] getNet]
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      set next [[$iterm getInst] getName]
    }
  }
  if {$next eq "" || $clock_of($next) ne $clock_of($name)} {
    fail "synchroniser stage $name feeds no scan flop of its own clock"
  }
  dict set follower $name $next
}

proc build_units {names} {
  global follower location
  set leaders [dict create]
  dict for {first next} $follower {
    dict set leaders $next $first
  }
  set units {}
  foreach name $names {
    if {[dict exists $follower $name]} {
      continue
    }
    if {[dict exists $leaders $name]} {
      lappend units [list [list [dict get $leaders $name] $name] {*}$location($name)]
    } else {
      lappend units [list [list $name] {*}$location($name)]
    }
  }
  return $units
}

proc unit_size {unit} {
  return [llength [lindex $unit 0]]
}

proc flatten {units} {
  set names {}
  foreach unit $units {
    lappend names {*}[lindex $unit 0]
  }
  return $names
}

set core_flops {}
set register_flops {}
foreach name $flops {
  if {$clock_of($name) eq $scan_register_clock} {
    lappend register_flops $name
  } else {
    lappend core_flops $name
  }
}
set core_units     [lsort -integer -index 2 [build_units $core_flops]]
set register_units [build_units $register_flops]

# ----------------------------------------------------------------------------
# Chain lengths and strips
# ----------------------------------------------------------------------------

# Chains take horizontal strips of the block from north to south, each with
# an equal share of the flops, so that a chain can leave and return to the
# west edge. The reg_clk flops end the chain whose strip holds them.
set total  [llength $flops]
set base   [expr {$total / $scan_chain_count}]
set extra  [expr {$total % $scan_chain_count}]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set length($k) [expr {$base + ($k < $extra ? 1 : 0)}]
}

set register_y {}
foreach name $register_flops {
  lappend register_y [lindex $location($name) 1]
}
set register_y [lindex [lsort -integer $register_y] [expr {[llength $register_y] / 2}]]
set below 0
foreach name $flops {
  if {[lindex $location($name) 1] < $register_y} {
    incr below
  }
}
set register_chain [expr {min($scan_chain_count - 1, ($total - $below) * $scan_chain_count / $total)}]
set register_count [llength $register_flops]
if {$register_count >= $length($register_chain)} {
  fail "$register_count $scan_register_clock flops do not fit one chain of $length($register_chain)"
}

# Strips are cut from the north. A pair that would overfill a strip by one
# swaps places with the next single flop.
set units [lreverse $core_units]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set need [expr {$length($k) - ($k == $register_chain ? $register_count : 0)}]
  set strip($k) {}
  while {$need > 0} {
    if {[llength $units] == 0} {
      fail "ran out of flops while filling chain $k"
    }
    set index 0
    if {[unit_size [lindex $units 0]] > $need} {
      set index -1
      for {set i 1} {$i < [llength $units]} {incr i} {
        if {[unit_size [lindex $units $i]] <= $need} {
          set index $i
          break
        }
      }
      if {$index < 0} {
        fail "cannot fill chain $k to its length"
      }
    }
    set unit [lindex $units $index]
    set units [lreplace $units $index $index]
    lappend strip($k) $unit
    incr need -[unit_size $unit]
  }
}
if {[llength $units] != 0} {
  fail "[llength $units] flops left over after the strips"
}

# ----------------------------------------------------------------------------
# Order within a strip
# ----------------------------------------------------------------------------

# The strip is split into lanes of equal count, and the chain runs along the
# lanes in turn, west to east and back (a snake). An even lane count returns
# to the west edge, an odd one ends in the east.
proc snake {units lanes start} {
  set by_y [lsort -integer -index 2 $units]
  if {abs([lindex [lindex $by_y end] 2] - [lindex $start 1]) < abs([lindex [lindex $by_y 0] 2] - [lindex $start 1])} {
    set by_y [lreverse $by_y]
  }
  set count [llength $by_y]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last  [expr {($lane + 1) * $count / $lanes - 1}]
    set members [lsort -integer -index 1 [lrange $by_y $first $last]]
    if {$lane % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return $order
}

proc path_length {start units end} {
  set length 0
  set here $start
  foreach unit $units {
    set there [lrange $unit 1 2]
    set length [expr {$length + [distance $here $there]}]
    set here $there
  }
  if {$end ne ""} {
    set length [expr {$length + [distance $here $end]}]
  }
  return $length
}

proc nearest_order {units start} {
  set order {}
  set here $start
  while {[llength $units] > 0} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $units]} {incr i} {
      set d [distance $here [lrange [lindex $units $i] 1 2]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    set here [lrange $unit 1 2]
  }
  return $order
}

for {set k 0} {$k < $scan_chain_count} {incr k} {
  set scan_in  [port_centre "scan_in\[$k\]"]
  set scan_out [port_centre "scan_out\[$k\]"]
  if {$k == $register_chain} {
    set choices $scan_odd_lanes
    set end ""
  } else {
    set choices $scan_even_lanes
    set end $scan_out
  }
  set best ""
  foreach lanes $choices {
    set order [snake $strip($k) $lanes $scan_in]
    set wire [path_length $scan_in $order $end]
    if {$best eq "" || $wire < $best} {
      set best $wire
      set chain($k) $order
      set lanes_of($k) $lanes
    }
  }
}

# The reg_clk flops follow the lockup latch in nearest-neighbour order from
# the end of the core part of their chain.
set last_core [lrange [lindex $chain($register_chain) end] 1 2]
set register_order [nearest_order $register_units $last_core]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_in_net_of {}
set lockup_master [$db findMaster $scan_lockup_master]
if {$lockup_master eq "NULL"} {
  fail "no master $scan_lockup_master"
}
set tie_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex [split $scan_tie_high /] 0]} {
    set tie_high [[$inst findITerm [lindex [split $scan_tie_high /] 1]] getNet]
    break
  }
}
if {$tie_high eq "" || $tie_high eq "NULL"} {
  fail "no tie-high net for the lockup latch reset"
}
set core_clock_net [[$block findBTerm $scan_core_clock] getNet]

set report_lines {}
set wire_total 0.0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set names [flatten $chain($k)]
  set previous_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  if {$previous_net eq "NULL"} {
    fail "scan_in\[$k\] has no net"
  }
  set here [port_centre "scan_in\[$k\]"]
  set position 0
  set wire 0

  if {$k == $register_chain} {
    lappend names lockup
    lappend names {*}[flatten $register_order]
  }

  foreach name $names {
    incr position
    if {$name eq "lockup"} {
      # Lockup latch from clk to reg_clk. The last clk flop launches on the
      # rising edge of clk. The latch is transparent while clk is low
      # (GATE_N on clk), so it passes that bit only from the falling edge
      # and holds it through the next rising edge. The first reg_clk flop
      # then sees the new bit half a clk period after the clk edge, which
      # covers any lead of the clk tree over the reg_clk tree in shift.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup]
      set previous [$block findInst [lindex $names [expr {$position - 2}]]]
      set next     [$block findInst [lindex $names $position]]
      set a [centre $previous]
      set b [centre $next]
      $latch setOrigin [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
      $latch setPlacementStatus PLACED
      connect_pin $latch D $previous_net
      connect_pin $latch GATE_N $core_clock_net
      connect_pin $latch RESET_B $tie_high
      set previous_net [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $previous_net
      lappend report_lines [format "%d %5d %-48s %-8s %s" $k $position scan_lockup $scan_core_clock latch]
      continue
    }
    set inst [$block findInst $name]
    connect_pin $inst SCD $previous_net
    set previous_net [output_net $inst Q]
    set wire [expr {$wire + [distance $here $location($name)]}]
    set here $location($name)
    lappend report_lines [format "%d %5d %-48s %-8s %s" $k $position $name $clock_of($name) flop]
  }

  set last_name [lindex $names end]
  if {[string match $scan_sync_first_stage $last_name]} {
    fail "chain $k ends on synchroniser stage $last_name"
  }

  # scan_out is tied low until now, through a buffer or a tie cell. The
  # buffer is kept as the port driver, moved beside the last flop.
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    fail "scan_out\[$k\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] findMTerm A] ne "NULL" && [[$driver getMTerm] getName] eq "X"} {
    connect_pin $driver_inst A $previous_net
  } else {
    $driver disconnect
    set driver_inst [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$k"]
    connect_pin $driver_inst A $previous_net
    connect_pin $driver_inst X $out_net
  }
  $driver_inst setOrigin {*}$here
  $driver_inst setPlacementStatus PLACED
  set wire [expr {$wire + [distance $here [port_centre "scan_out\[$k\]"]]}]

  set flop_count [expr {[llength $names] - ($k == $register_chain ? 1 : 0)}]
  set chain_length($k) $flop_count
  set wire_total [expr {$wire_total + double($wire) / $dbu}]
  puts [format "scan: chain %d %4d flops, %d lanes, %.1f mm from scan_in to scan_out%s" \
          $k $flop_count $lanes_of($k) [expr {double($wire) / $dbu / 1000.0}] \
          [expr {$k == $register_chain ? ", lockup latch and $register_count $scan_register_clock flops last" : ""}]]
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

set lengths {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  lappend lengths $chain_length($k)
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set stitched [expr [join $lengths +]]
if {$stitched != $total || $longest - $shortest > 1} {
  fail "chains hold $stitched of $total flops, lengths $lengths"
}

# Every scan input hangs on a net of its own, driven by a scan port, the
# latch or the previous flop of its chain.
set scan_inputs [dict create]
foreach name $flops {
  set net [[[$block findInst $name] findITerm SCD] getNet]
  if {$net eq "NULL"} {
    fail "flop $name has no scan input"
  }
  dict incr scan_inputs [$net getName]
}
dict for {net_name count} $scan_inputs {
  if {$count != 1} {
    fail "net $net_name drives $count scan inputs"
  }
}
if {[dict size $scan_inputs] != $total} {
  fail "[dict size $scan_inputs] scan input nets for $total flops"
}

file mkdir $report_dir
set out [open $report_dir/scan_chains.txt w]
puts $out [format "# chains %d, flops %d, lengths %s, wire %.1f mm" \
             $scan_chain_count $total $lengths [expr {$wire_total / 1000.0}]]
puts $out [format "# %s %5s %-48s %-8s %s" chain position instance clock kind]
foreach line $report_lines {
  puts $out $line
}
close $out
puts "SCAN chains=$scan_chain_count flops=$total lengths=$lengths"

write_db $::env(OUT_DB)
