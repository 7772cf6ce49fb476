# ============================================================================
# probe_path_slack.tcl: hold slack of one path on given SPEF files
# ============================================================================
#
# A probe, not a flow stage and not a sign-off check. Reads a database with
# the kit at one corner, the constraints of a mode, and the SPEF of that
# corner, and reports the hold path between two pins with its clock paths
# expanded, and the worst hold slack of the design.
#
#   VARIANT=base CORNER=fast MODE=shift IN_DB=build/base/6_final.odb \
#   SPEF=/tmp/x/fast.spef FROM=u_reg_if.held_wdata[21]/CLK TO=cfg_seed[117]/D \
#   openroad -no_init -exit -threads 2 flow/probe_path_slack.tcl

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit $::env(CORNER)
set ::clock_tree_built 1
read_constraints constraints/$::env(MODE).sdc
set_parasitics_estimate
estimate_parasitics -placement
read_spef $::env(SPEF)

report_checks -path_delay min -from [get_pins $::env(FROM)] -to [get_pins $::env(TO)] \
  -format full_clock_expanded -digits 4
puts [format "probe: worst hold slack %.4f ns" [sta::worst_slack -min]]
