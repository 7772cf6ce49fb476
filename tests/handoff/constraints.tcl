# ============================================================================
# constraints.tcl: hand-off netlist and SDC of one mode in OpenSTA
# ============================================================================

# flow/common.tcl sets the thread count, for which OpenSTA alone has no
# command.
proc set_thread_count {count} {}
source flow/common.tcl

set mode $::env(MODE)
set sdc  $::env(SDC)

foreach lib [kit_liberty slow] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design aqm

if {[catch {read_sdc $sdc} message]} {
  puts "CONSTRAINTS ERROR $sdc not read: $message"
  exit 1
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_name $clock] [format %.3f [get_property $clock period]] ns"
}
set inputs  [llength [all_inputs]]
set outputs [llength [all_outputs]]
puts "CONSTRAINTS $mode clocks [join $clocks {, }]; $inputs inputs, $outputs outputs"
