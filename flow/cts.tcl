# ============================================================================
# cts.tcl: placed clock trunks and taps, timing repair
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit $cts_corners
read_constraints
set_parasitics_estimate

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Bands between the macro rows
# ----------------------------------------------------------------------------

set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set row_spans {}
foreach {row orient west east} $macro_rows {
  set low  ""
  set high ""
  foreach name [concat $west $east] {
    set pattern [format $macro_pattern $name]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {$low eq "" || [$box yMin] < $low} {
        set low [$box yMin]
      }
      if {$high eq "" || [$box yMax] > $high} {
        set high [$box yMax]
      }
    }
  }
  if {$low eq ""} {
    puts "\[ERROR\] no macros found for row $row"
    exit 1
  }
  lappend row_spans [list $low $high]
}

# Free heights of at least trunk_band_min_height, the core edges included
set edges [list [list [$core yMin] [$core yMin]]]
foreach span [lsort -integer -index 0 $row_spans] {
  lappend edges $span
}
lappend edges [list [$core yMax] [$core yMax]]
set bands {}
for {set i 1} {$i < [llength $edges]} {incr i} {
  set bottom [lindex $edges [expr {$i - 1}] 1]
  set top    [lindex [lindex $edges $i] 0]
  if {$top - $bottom >= $trunk_band_min_height * $dbu} {
    lappend bands [list $bottom $top]
  }
}
foreach band $bands {
  puts [format "cts: band %.1f to %.1f um" [expr {[lindex $band 0] / double($dbu)}] [expr {[lindex $band 1] / double($dbu)}]]
}

# Index of the band nearest a height
proc band_of {y} {
  global bands
  set best ""
  set best_distance ""
  set index 0
  foreach band $bands {
    lassign $band bottom top
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# ----------------------------------------------------------------------------
# SRAM clock pins as flop sinks
# ----------------------------------------------------------------------------

# Each SRAM clock pin is stood in for by a flop in the pin channel in front
# of it, which joins a tap and a leaf cluster with the flops around it. The
# pin takes the place of its stand-in once the leaves exist.
set stand_in_master [$db findMaster $cts_stand_in]
set stand_ins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach pin $cts_macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set height [$stand_in_master getHeight]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $height - $height / 2}]
    } else {
      set y [expr {[$box yMax] + $height / 2}]
    }
    set stand_in [odb::dbInst_create $block $stand_in_master "cts_stand_in_[llength $stand_ins]"]
    $stand_in setOrigin [expr {$x - [$stand_in_master getWidth] / 2}] $y
    $stand_in setPlacementStatus PLACED
    $iterm disconnect
    [$stand_in findITerm CLK] connect $net
    lappend stand_ins [list $stand_in $iterm]
  }
}
puts "cts: [llength $stand_ins] SRAM clock pins stood in for by flops"

# ----------------------------------------------------------------------------
# Trunk construction
# ----------------------------------------------------------------------------

set trunk_master [$db findMaster $trunk_buffer]
set trunk_count  0

# A buffer centred on (x, y), snapped to the site and row grid
proc place_buffer {master name x y input} {
  global block core row_height site_width
  set width [$master getWidth]
  set x [expr {int(round($x))}]
  set y [expr {int(round($y))}]
  set left [expr {$x - $width / 2}]
  set left [expr {max([$core xMin], min([$core xMax] - $width, $left))}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {$y - $row_height / 2}]
  set bottom [expr {max([$core yMin], min([$core yMax] - $row_height, $bottom))}]
  set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $inst setOrigin $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Repeaters on the Manhattan path from one point to another, vertical leg
# first, at most trunk_segment apart. Returns the net that reaches the end.
proc run_trunk {clock net from to} {
  global trunk_master trunk_segment trunk_count dbu
  lassign $from x0 y0
  lassign $to   x1 y1
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set pieces [expr {int(ceil($length / double($trunk_segment * $dbu)))}]
  for {set i 1} {$i < $pieces} {incr i} {
    set along [expr {$length * $i / $pieces}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set rest [expr {$along - abs($y1 - $y0)}]
      set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
      set y $y1
    }
    set net [place_buffer $trunk_master "trunk_${clock}_[incr trunk_count]" $x $y $net]
  }
  return $net
}

# A tap buffer at (x, y) that takes over the sinks of one tap
proc make_tap {clock name sinks net from x y} {
  global trunk_master tap_nets
  set branch [run_trunk $clock $net $from [list $x $y]]
  set tap_net [place_buffer $trunk_master $name $x $y $branch]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets $tap_net
  puts [format "cts: %-32s %4d sinks at %7.1f %7.1f" $name [llength $sinks] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Binary splits along x down to the tap columns, then across the band into
# the tap rows. Branches without sinks are left out. A column gets no buffer
# of its own: its tap buffers hang on the net of the split above.
proc build_split {clock band net x y width level} {
  global tap_sinks trunk_master trunk_count trunk_tap_rows column_left column_width band_geometry
  set first [expr {int(round(($x - $width / 2.0 - $column_left) / $column_width))}]
  set last  [expr {$first + int(round($width / $column_width)) - 1}]
  set used 0
  foreach key [array names tap_sinks "$band,*"] {
    set column [lindex [split $key ,] 1]
    if {$column >= $first && $column <= $last} {
      set used 1
    }
  }
  if {!$used} {
    return
  }
  if {$first < $last} {
    if {$level > 0} {
      set net [place_buffer $trunk_master "trunk_${clock}_[incr trunk_count]" $x $y $net]
    }
    foreach side {-1 1} {
      set child [expr {$x + $side * $width / 4.0}]
      set branch [run_trunk $clock $net [list $x $y] [list $child $y]]
      build_split $clock $band $branch $child $y [expr {$width / 2.0}] [expr {$level + 1}]
    }
    return
  }
  lassign $band_geometry($band) bottom top
  for {set row 0} {$row < $trunk_tap_rows} {incr row} {
    set key "$band,$first,$row"
    if {[info exists tap_sinks($key)]} {
      set tap_y [expr {$bottom + ($top - $bottom) * (1 + 2 * $row) / (2.0 * $trunk_tap_rows)}]
      make_tap $clock "tap_${clock}_${band}_${first}_${row}" $tap_sinks($key) $net [list $x $y] $x $tap_y
    }
  }
}

# ----------------------------------------------------------------------------
# Trunks and taps, one clock at a time
# ----------------------------------------------------------------------------

set tap_nets {}
foreach clock $cts_clocks {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Sinks by band, column and row. The clock gates of a band share a tap of
  # their own, since the tree builder balances nothing behind them.
  set sinks {}
  set low ""
  set high ""
  foreach iterm [$port_net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend sinks [list $iterm $x $y]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  set span [expr {max($high - $low, $dbu)}]
  set levels 0
  while {$span / double(1 << $levels) > $trunk_tap_width * $dbu} {
    incr levels
  }
  set columns [expr {1 << $levels}]
  set column_width [expr {$span / double($columns)}]
  set column_left $low
  set centre_x [expr {$low + $span / 2.0}]

  array unset tap_sinks
  array unset gate_sinks
  array unset band_geometry
  foreach sink $sinks {
    lassign $sink iterm x y
    set band [band_of $y]
    lassign [lindex $bands $band] bottom top
    set band_geometry($band) [list $bottom $top]
    if {[string match *slgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_sinks($band) $sink
      continue
    }
    set column [expr {min($columns - 1, int(($x - $low) / $column_width))}]
    set row [expr {$trunk_tap_rows == 2 && $y > ($bottom + $top) / 2 ? 1 : 0}]
    lappend tap_sinks($band,$column,$row) $iterm
  }

  # Small taps join the nearest tap in the band
  foreach key [array names tap_sinks] {
    if {[llength $tap_sinks($key)] >= $trunk_tap_min_sinks} {
      continue
    }
    lassign [split $key ,] band column row
    set best ""
    foreach other [array names tap_sinks "$band,*"] {
      lassign [split $other ,] - other_column other_row
      if {$other eq $key || [llength $tap_sinks($other)] < $trunk_tap_min_sinks} {
        continue
      }
      set distance [expr {abs($other_column - $column) * 2 + abs($other_row - $row)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend tap_sinks($best) {*}$tap_sinks($key)
      unset tap_sinks($key)
    }
  }

  # Root buffer at the port, then one feed to each band centre. The gated
  # branches are two stages deeper than the flop taps, so the gate tap hangs
  # on the band centre rather than on the splits, and sits amid its gates.
  set first_trunk $trunk_count
  set root_net [place_buffer $trunk_master "trunk_${clock}_root" $port_x $port_y $port_net]
  set root_x [expr {max([$core xMin], min([$core xMax], $port_x))}]
  foreach band [lsort -integer [array names band_geometry]] {
    lassign $band_geometry($band) bottom top
    set band_y [expr {($bottom + $top) / 2}]
    set feed [run_trunk $clock $root_net [list $root_x $port_y] [list $centre_x $band_y]]
    set centre_net [place_buffer $trunk_master "trunk_${clock}_[incr trunk_count]" $centre_x $band_y $feed]
    build_split $clock $band $centre_net $centre_x $band_y $span 0
    if {[info exists gate_sinks($band)]} {
      set gates {}
      set tap_x 0
      set tap_y 0
      foreach sink $gate_sinks($band) {
        lassign $sink iterm x y
        lappend gates $iterm
        set tap_x [expr {$tap_x + $x / double([llength $gate_sinks($band)])}]
        set tap_y [expr {$tap_y + $y / double([llength $gate_sinks($band)])}]
      }
      make_tap $clock "tap_${clock}_${band}_gates" $gates $centre_net [list $centre_x $band_y] $tap_x $tap_y
    }
  }
  puts "cts: $clock trunk of [expr {$trunk_count - $first_trunk}] buffers, $columns tap columns"
}

# Clock gates behind the taps need a tree of their own, so each gated net is
# named to the tree builder with the tap nets.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [$gated getITerms]] > 2} {
    lappend gated_nets $gated
  }
}

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------

# The tree builder moves the driver of each net it is given to the middle
# of its sinks, which brings each clock gate near its registers. The tap
# buffers are fixed meanwhile, so they stay where the trunk puts them. The
# names go in joined, since a Tcl list would brace the escaped brackets.
set tree_nets {}
foreach net [concat $tap_nets $gated_nets] {
  lappend tree_nets [$net getName]
}
foreach net $tap_nets {
  [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}
clock_tree_synthesis \
  -clk_nets                     [join $tree_nets " "] \
  -buf_list                     $cts_buffers \
  -root_buf                     $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers     $cts_buffer_distance \
  -dont_use_dummy_load \
  -apply_ndr                    none

# The tree builder starts each tree with a root buffer right beside the tap
# buffer that drives it. The root buffer is removed and its loads go onto
# the tap net, which saves a stage. A tap left with more than 8 loads is
# split further below. Behind a clock gate the root buffer stays, since the
# gate is too weak to drive the leaf buffers itself.
foreach net $tap_nets {
  [[$net getFirstOutput] getInst] setPlacementStatus PLACED
}

set collapsed 0
foreach net $tap_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match clkbuf_0_* [$root getName]]} {
    continue
  }
  set root_net [[$root findITerm X] getNet]
  set moved {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  incr collapsed
}
puts "cts: $collapsed tree root buffers merged into their taps"

# ----------------------------------------------------------------------------
# SRAM clock pins onto their leaves
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

foreach entry $stand_ins {
  lassign $entry stand_in iterm
  set leaf [[$stand_in findITerm CLK] getNet]
  [$stand_in findITerm CLK] disconnect
  odb::dbInst_destroy $stand_in
  $iterm connect $leaf
  puts [format "cts: %-36s %-5s on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName]]
}

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# A tap or a tree root can be left driving more than 8 loads. Such a net is
# split into groups of nearby loads, each behind a buffer of the driver's
# kind.
set split 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || [load_count $net] <= $cts_leaf_fanout} {
    continue
  }
  set driver_inst [$driver getInst]
  if {![regexp {^(clkbuf_|delaybuf_|tap_|trunk_)} [$driver_inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads [list $iterm {*}[pin_centre $iterm]]
    }
  }
  set loads  [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + $cts_leaf_fanout - 1) / $cts_leaf_fanout}]
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $loads [expr {$g * [llength $loads] / $groups}] [expr {($g + 1) * [llength $loads] / $groups - 1}]]
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 1] / [llength $members]}]
      set y [expr {$y + [lindex $member 2] / [llength $members]}]
    }
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] "clkbuf_split_$split"]
    set branch [odb::dbNet_create $block "clknet_split_$split"]
    $buffer setOrigin $x $y
    $buffer setPlacementStatus PLACED
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr split
  }
  puts "cts: [$net getName] split into $groups groups"
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# The tree builder balances each tap on its own, and a tap of 400 registers
# comes out up to three stages deeper than one of 20, so the taps are evened
# out here.

# The tap that feeds a clock pin, found by walking up the drivers
proc tap_of {iterm} {
  global tap_by_net
  set walked {}
  set tap ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[info exists tap_by_net($net)]} {
      set tap $tap_by_net($net)
      break
    }
    lappend walked $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match tap_* [$inst getName]]} {
      set tap $inst
      break
    }
    set next [$inst findITerm A]
    if {$next eq "NULL"} {
      set next [$inst findITerm CLK]
    }
    if {$next eq "NULL"} {
      break
    }
    set iterm $next
  }
  foreach net $walked {
    set tap_by_net($net) $tap
  }
  return $tap
}

# Earliest and latest arrival below each tap. With both corners loaded the
# latest arrival is the slow corner's.
proc tap_arrivals {} {
  global cts_clocks tap_by_net
  array unset tap_by_net
  set found {}
  foreach clock $cts_clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      set tap [tap_of [sta::sta_to_db_pin $pin]]
      if {$tap eq "" || $arrival eq ""} {
        continue
      }
      if {[dict exists $found $tap]} {
        lassign [dict get $found $tap] early late
        dict set found $tap [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] $clock]
      } else {
        dict set found $tap [list $arrival $arrival $clock]
      }
    }
  }
  return $found
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set delay_master [$db findMaster $trunk_delay_buffer]
set delay_count 0
set targets {}
for {set round 0} {$round < $trunk_balance_rounds} {incr round} {
  set arrivals [tap_arrivals]
  if {$round == 0} {
    dict for {tap times} $arrivals {
      lassign $times early late clock
      set middle [expr {($early + $late) / 2}]
      if {![dict exists $targets $clock] || $middle > [dict get $targets $clock]} {
        dict set targets $clock $middle
      }
    }
  }
  set changed 0
  dict for {tap times} $arrivals {
    lassign $times early late clock
    set lag [expr {[dict get $targets $clock] - ($early + $late) / 2}]
    if {$round == 0} {
      set stages [expr {int(floor($lag / $trunk_delay_step))}]
    } elseif {$lag > $trunk_balance_window} {
      set stages 1
    } elseif {$lag < -$trunk_balance_window} {
      set stages -1
    } else {
      set stages 0
    }
    set input [$tap findITerm A]
    for {set i 0} {$i < $stages} {incr i} {
      set upstream [$input getNet]
      lassign [$tap getLocation] x y
      $input disconnect
      $input connect [place_buffer $delay_master "[$tap getName]_delay_[incr delay_count]" $x $y $upstream]
      incr changed
    }
    set held [[[$input getNet] getFirstOutput] getInst]
    if {$stages < 0 && [string match *_delay_* [$held getName]]} {
      set upstream [[$held findITerm A] getNet]
      set spare [$input getNet]
      $input disconnect
      odb::dbInst_destroy $held
      odb::dbNet_destroy $spare
      $input connect $upstream
      incr changed
    }
  }
  puts "cts: balance round $round, $changed delay buffers added or removed"
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}

dict for {tap times} [tap_arrivals] {
  lassign $times early late clock
  puts [format "cts: %-32s %-7s %6.3f %6.3f" [$tap getName] $clock $early $late]
}

# ----------------------------------------------------------------------------
# reg_clk delayed to the insertion delay of clk
# ----------------------------------------------------------------------------

# In scan shift both clocks come from the tester on one waveform, and the
# register writes cross from reg_clk flops into clk flops. The small reg_clk
# tree would clock its flops about 2 ns ahead of the clk flops, so a chain
# of buffers at its root brings its mean insertion delay to that of clk.
proc mean_arrival {clock} {
  set sum 0.0
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set balance_master [$db findMaster $cts_balance_cell]
set port_net [[$block findBTerm $cts_balance_clock] getNet]
set port_box [[lindex [[$block findBTerm $cts_balance_clock] getBPins] 0] getBBox]
set chain_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + 20 * $dbu), [$core xMax] - 20 * $dbu)}]
set chain_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + 20 * $dbu), [$core yMax] - 20 * $dbu)}]

# Each new cell goes between the last net of the chain and its loads
set chain_input $port_net
set cells 0
set target [mean_arrival $cts_balance_reference]
while {$cells < $cts_balance_limit && $target - [mean_arrival $cts_balance_clock] >= $cts_balance_step / 2} {
  set loads {}
  foreach iterm [$chain_input getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set cell [odb::dbInst_create $block $balance_master "${cts_balance_clock}_balance_$cells"]
  set step [expr {[$balance_master getWidth] * 2}]
  if {$chain_x > ([$core xMin] + [$core xMax]) / 2} {
    set step [expr {-$step}]
  }
  $cell setOrigin [expr {$chain_x + $cells * $step}] $chain_y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${cts_balance_clock}_balance_net_$cells"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $chain_input
  [$cell findITerm X] connect $net
  set chain_input $net
  incr cells
  estimate_parasitics -placement
}
puts [format "cts: %d %s cells at the %s root, mean insertion %.3f ns against %.3f ns of %s" \
        $cells $cts_balance_cell $cts_balance_clock [mean_arrival $cts_balance_clock] $target $cts_balance_reference]

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, so the SDC
# is read again now that the tree exists.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_clock_nets
global_connect
detailed_placement
estimate_parasitics -placement

puts "cts: timing after the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set_max_transition $repair_max_transition [current_design]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent

# A delay cell in front of an SRAM input can break the macro's slew limit
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent

global_connect
detailed_placement

# Legalisation moves the new cells a little, so hold is repaired once more
# on the legal placement.
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $report_dir
set out [open $report_dir/cts_timing.txt w]
puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $cts_corners {
  puts $out [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
               [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
               [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $out
puts [exec cat $report_dir/cts_timing.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUT_DB)

# Insertion delay and skew, one session a corner
foreach corner {slow typ fast} {
  set log [exec env IN_DB=$::env(OUT_DB) CORNER=$corner PARASITICS=placement \
             REPORT=$report_dir/clock_cts_$corner.txt \
             openroad -no_init -exit -threads $::env(THREADS) flow/clock_report.tcl 2>@1]
  puts [join [lsearch -all -inline -regexp [split $log "\n"] {^(CLOCK|TIMING|\[ERROR)}] "\n"]
}
