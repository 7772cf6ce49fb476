# ============================================================================
# detail_place.tcl: design repair, legal placement and checks
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit slow
read_constraints
set_parasitics_estimate

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block, whose nets
# reach every SRAM. Each load gets a tie cell of its own beside it.
foreach tie_port $tie_ports {
  repair_tie_fanout -separation $tie_separation $tie_port
}

# Every data port gets a buffer of its own, so that the block's input pin
# capacitance and its output drive do not depend on the logic behind them.
# buffer_ports leaves out the clock ports, whose trunks start with a buffer
# at the pin, and inputs under case analysis (test_mode), which get one here.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set name [$bterm getName]
    set safe [regsub -all {[\[\]]} $name _]
    puts "detail_place: port $name still meets logic, buffer inserted"
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer_$safe -net_name port_net_$safe
  }
}

set_max_transition $repair_max_transition [current_design]
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Setup repair on the placed netlist, so that placed slack measures the RTL
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns $repair_tns_percent

# New buffers need their supply pins joined
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net

file mkdir $report_dir
report_design_area
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DB)

# Placement density over the placed block, with the supply grid hidden. The
# display settings apply only inside the GUI, so Qt draws it off screen when
# there is no display.
if {![info exists ::env(DISPLAY)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
gui::show {
  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_heatmap Placement GridX $picture_grid
  gui::set_heatmap Placement GridY $picture_grid
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $picture_width $report_dir/placed.png
} false
