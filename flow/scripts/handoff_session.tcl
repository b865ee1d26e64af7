# ============================================================================
# handoff_session.tcl -- routed block loaded at one corner
# ============================================================================

source $::env(HANDOFF_TECH_TCL)

# Exactly one corner is loaded, because with several the fast view takes
# figures of the slow corner.
set handoff_corner $::env(HANDOFF_CORNER)
switch $handoff_corner {
  SS      { set handoff_libs $tech_slow_libs }
  TT      { set handoff_libs $tech_typical_libs }
  FF      { set handoff_libs $tech_fast_libs }
  default { error "unknown corner $handoff_corner" }
}
foreach lib [concat $handoff_libs $tech_macro_libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The port budgets count from the registers' mean clock arrival, which the
# SDC reads from the timer, so the parasitics come before the SDC. They are
# read again after it, because set_load is timed wrongly until then.
proc handoff_constraints {spef} {
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
}
