# ============================================================================
# routed.tcl: port paths on the routed database with hand-off SPEF
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

set corner $::env(CORNER)
set out    $::env(OUT)

read_db $::env(IN_DB)
read_kit $corner

if {[catch {read_spef $::env(SPEF)} message]} {
  puts "ROUTED ERROR $::env(SPEF) not read: $message"
  exit 1
}

# Only a driver without a load may lack parasitics, such as the SRAM
# outputs that the design leaves open.
report_parasitic_annotation -report_unannotated > $out/annotation_$corner.txt
set annotation_file [open $out/annotation_$corner.txt]
set annotation [read $annotation_file]
close $annotation_file
set open_outputs 0
set unloaded {}
set missing {}
foreach {line name} [regexp -all -line -inline {^ (\S+)$} $annotation] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
    lappend missing $name
  } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $sram_macros} {
    incr open_outputs
  } else {
    lappend unloaded $name
  }
}
set others "[llength $unloaded] other drivers without a load"
if {[llength $unloaded] > 0} {
  append others " ([join [lrange $unloaded 0 4] {, }])"
}
puts "ROUTED $corner SPEF read; unannotated drivers: $open_outputs open SRAM outputs,\
  $others, [llength $missing] with loads"
if {[llength $missing] > 0} {
  puts "ROUTED ERROR no parasitics for [lrange $missing 0 4]"
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

source tests/handoff/ports.sdc
report_checks -from [get_ports $input_port] -path_delay max -format json > $out/routed_${corner}_in.json
report_checks -to [get_ports $output_port] -path_delay max -format json > $out/routed_${corner}_out.json

# The derates of constraints/func.sdc, which the timing model leaves out
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
report_checks -from [get_ports $input_port] -path_delay max -format json > $out/derated_${corner}_in.json
report_checks -to [get_ports $output_port] -path_delay max -format json > $out/derated_${corner}_out.json
puts "ROUTED $corner timed"
