# ============================================================================
# model.tcl: Liberty model of the block read and timed in OpenSTA
# ============================================================================

# flow/common.tcl sets the thread count, for which OpenSTA alone has no
# command.
proc set_thread_count {count} {}
source flow/common.tcl

set corner $::env(CORNER)
set out    $::env(OUT)
set model  $::env(MODEL)

foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
if {[catch {read_liberty $model} message]} {
  puts "MODEL ERROR $model not read: $message"
  exit 1
}

set cell [get_lib_cells -quiet aqm_$corner/aqm]
if {[llength $cell] == 0} {
  puts "MODEL ERROR $model has no cell aqm in library aqm_$corner"
  exit 1
}

# ----------------------------------------------------------------------------
# Pins of the model
# ----------------------------------------------------------------------------

set pins 0
foreach pin [get_lib_pins aqm_$corner/aqm/*] {
  if {![$pin is_bus]} {
    incr pins
  }
}
puts "MODEL $corner library aqm_$corner, cell aqm with $pins pin bits"

# ----------------------------------------------------------------------------
# Wrapper with the block's ports
# ----------------------------------------------------------------------------

set netlist_file [open $::env(NETLIST)]
set netlist [read $netlist_file]
close $netlist_file

set declarations [regexp -all -line -inline {^ (input|output|inout) (\[[0-9]+:[0-9]+\] )?(\S+);$} $netlist]
set ports {}
set lines {}
set connections {}
foreach {declaration direction range name} $declarations {
  lappend ports $name
  lappend lines "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $out/wrapper_$corner.v
set wrapper_file [open $wrapper w]
puts $wrapper_file "module handoff_top ([join $ports {, }]);"
puts $wrapper_file [join $lines "\n"]
puts $wrapper_file "  aqm block ([join $connections {, }]);"
puts $wrapper_file "endmodule"
close $wrapper_file

read_verilog $wrapper
link_design handoff_top

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

source tests/handoff/ports.sdc
report_checks -from [get_ports $input_port] -path_delay max -format json > $out/model_${corner}_in.json
report_checks -to [get_ports $output_port] -path_delay max -format json > $out/model_${corner}_out.json
puts "MODEL $corner timed"
