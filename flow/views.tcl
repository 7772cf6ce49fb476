# ============================================================================
# views.tcl: hand-off views of the final block, one corner
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

# One corner a session, so that each timing model holds only its own delays
set corner $::env(CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

read_db $::env(IN_DB)
read_kit $corner
set ::clock_tree_built 1

# The timing model is written from the constraints without their input
# drivers: write_timing_model counts the clock port's driving cell into
# every arc, so that a top reading the model would see hold about 25 ps
# better than flat timing ('signoff help closing'). The drivers are added
# back after the model, for the written SDC.
set sdc_file [open constraints/func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set drivers [regexp -all -line -inline {^set_driving_cell .*$} $sdc_text]
if {[llength $drivers] == 0} {
  puts "\[ERROR\] views: no set_driving_cell in constraints/func.sdc"
  exit 1
}
set model_sdc $views/model_$corner.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file [regsub -all -line {^set_driving_cell .*$} $sdc_text {# (input driver left out for the timing model)}]
close $sdc_file
read_constraints $model_sdc
file delete $model_sdc

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

exec env IN_DB=$::env(IN_DB) SPEF_DIR=$views CORNERS=$corner \
  openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl > $views/extract_$corner.log 2>@1
file rename -force $views/$corner.spef $views/${top_module}_$corner.spef
read_spef $views/${top_module}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top_module}_$corner $views/${top_module}_$corner.lib

foreach driver $drivers {
  eval $driver
}

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------

# The logical netlist leaves out fill and antenna diodes but keeps the ties,
# which drive constant inputs. The kit has no tap cells.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
  write_verilog -remove_cells [concat $fill_cells $antenna_diode] $views/$top_module.v
  write_verilog $views/${top_module}_physical.v
  write_sdc -no_timestamp $views/${top_module}_func.sdc
}
puts "views: $corner written to $views"
