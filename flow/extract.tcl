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

# Each factor applies to the extracted values, not to those of the corner
# written before: with the factor taken relative to the one before, the fast
# SPEF of a slow-then-fast extraction held 0.88 / 1.12 = 0.786 of the
# extracted capacitance instead of 0.88, 12% under sign-off's on every net
# (run R23, base), and the flow read hold at the fast corner up to 25 ps
# above sign-off (record of run R23).
foreach corner $::env(CORNERS) {
  set factor [dict get $rc_cap_factor $corner]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(SPEF_DIR)/$corner.spef
}
