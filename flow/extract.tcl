# ============================================================================
# extract.tcl: SPEF of a routed database for each corner
# ============================================================================

# Run in a session of its own: extract_parasitics changes the router's patch
# shapes, and a database written after it cannot be routed again.

source flow/common.tcl
source flow/settings.tcl

read_db $::env(IN_DB)
read_kit slow
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# Factors apply to the values already scaled, so each is taken relative to
# the one before.
set applied 1.0
foreach corner $::env(CORNERS) {
  set factor [dict get $rc_cap_factor $corner]
  set step [expr {$factor / $applied}]
  adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
  set applied $factor
  write_spef $::env(SPEF_DIR)/$corner.spef
}
