# ============================================================================
# ports.sdc: port paths timed on the model and the routed block
# ============================================================================

# The functional input and output with the longest paths inside the block,
# by the base revision's slow model
set input_port  buf_ready
set output_port {drop_buf[2]}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 8.571 [get_ports clk]
create_clock -name reg_clk -period 20.0  [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The budgets of constraints/func.sdc, counted here from the clk pin instead
# of the mean clock arrival, since a timing model has no register to refer to.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports [list clk reg_clk $input_port]]
set_input_delay  3.9 -clock clk [get_ports $input_port]

set_load 0.020 [get_ports $output_port]
set_output_delay 3.9 -clock clk [get_ports $output_port]
