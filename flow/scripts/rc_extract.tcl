# ============================================================================
# rc_extract.tcl -- the flow's own extraction of a routed database
# ============================================================================

source $::env(RC_TECH_TCL)
foreach lib [concat $tech_slow_libs $tech_macro_libs] {
  read_liberty $lib
}
read_db $::env(RC_DB)
foreach file $::env(RC_LAYERS) {
  source $file
}

# Same rules and corner as the hold ECO (flow/scripts/eco_hold.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_OUT)
puts "rc_extract: wrote $::env(RC_OUT)"
