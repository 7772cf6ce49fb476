# ============================================================================
# func.sdc: functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period     8.571
set reg_clk_period 20.0

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# test_mode is 0 in operation. It selects the reset synchroniser bypass, so
# with it free the raw resets would reach every register here.
set_case_analysis 0 [get_ports test_mode]

# scan_en gets no case analysis, although it is 0 in operation. The flow reads
# only this file, and left free it keeps the scan shift paths in its hold
# repair. Sign-off holds it at 0 in this mode by its own case analysis.

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Liberty capacitance is in pF
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

proc set_port_budget {clock direction budget ports} {
  if {$direction eq "in"} {
    set_input_delay  {*}$clock -max $budget $ports
    set_input_delay  {*}$clock -min 0.0     $ports
  } else {
    set_output_delay {*}$clock -max $budget $ports
    set_output_delay {*}$clock -min 0.0     $ports
  }
}

# enqueue
set_port_budget $core_clock in  3.4 [get_ports {enq_valid enq_tuple* enq_buf* enq_len* enq_if*}]
set_port_budget $core_clock out 3.4 [get_ports enq_ready]

# Buffer hand-out. buf_ready enables the output registers directly.
set_port_budget $core_clock out 3.9 [get_ports {buf_valid buf_index*}]
set_port_budget $core_clock in  3.9 [get_ports buf_ready]

# Dequeue. deq_ready enables the output registers directly.
set_port_budget $core_clock out 4.3 [get_ports {deq_valid deq_buf* deq_len* deq_if*}]
set_port_budget $core_clock in  4.3 [get_ports deq_ready]

# buffer return
set_port_budget $core_clock in  4.3 [get_ports {ret_valid ret_buf*}]
set_port_budget $core_clock out 4.3 [get_ports ret_ready]

# drop report
set_port_budget $core_clock out 3.9 [get_ports {drop_valid drop_buf* drop_len* drop_if* drop_head}]

# egress ready
set_port_budget $core_clock in  4.7 [get_ports egr_ready*]

# register port
set_port_budget $register_clock in  8.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_port_budget $register_clock out 8.0 [get_ports {reg_ack reg_rdata*}]

# Scan and test, 40% of the clk period rounded up to 1 ps
set_port_budget $core_clock in  3.429 [get_ports {scan_en test_mode scan_in*}]
set_port_budget $core_clock out 3.429 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The register port crosses by a four-phase handshake with two-flop
# synchronisers, and its request fields are held stable meanwhile. Bound the
# clk to reg_clk paths to 8.5 ns instead of timing them to an edge.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The reg_clk to clk paths of the same handshake, bounded alike.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check from clk to reg_clk means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Likewise from reg_clk to clk.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through its synchroniser, so
# it has no clock. Bound its paths to the reset pins to 8.5 ns.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
# An unclocked reset assertion has no removal check to meet.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asserted asynchronously and released through its synchroniser
# on reg_clk. Bound its paths to the reset pins to 8.5 ns.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports reg_rst_n]
# An unclocked reset assertion has no removal check to meet.
set_false_path -hold -from [get_ports reg_rst_n]
