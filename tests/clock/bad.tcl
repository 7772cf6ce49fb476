# ============================================================================
# bad.tcl: a clock tree with one late leaf, to see the clock check fail
# ============================================================================

# Reads IN_DB, puts a chain of six delay cells between one flop's clock pin
# and its leaf net, and writes OUT_DB. The arrival at that flop moves by
# several nanoseconds, past both the insertion and the skew limit.

source flow/common.tcl
read_db $::env(IN_DB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set victim ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "\[ERROR\] no scan flop found"
  exit 1
}

set clk_pin [$victim findITerm CLK]
set net     [$clk_pin getNet]
lassign [$victim getOrigin] x y
$clk_pin disconnect
for {set i 0} {$i < 6} {incr i} {
  set cell [odb::dbInst_create $block $master "bad_clock_delay_$i"]
  $cell setOrigin $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "bad_clock_net_$i"]
  [$cell findITerm X] connect $net
}
$clk_pin connect $net
puts "bad clock: six delay cells ahead of [$victim getName]/CLK"
write_db $::env(OUT_DB)
