# ============================================================================
# rc_session.tcl -- one stage's database timed in func at SS
# ============================================================================

source $::env(RC_TECH_TCL)
foreach lib [concat $tech_slow_libs $tech_macro_libs] {
  read_liberty $lib
}
read_db $::env(RC_DB)

# RC set-up: the platform's values, then any fitted file on top
foreach file $::env(RC_LAYERS) {
  source $file
}

# Parasitics of the stage
set rc_stage $::env(RC_STAGE)
proc rc_parasitics {} {
  switch $::rc_stage {
    place - cts { estimate_parasitics -placement }
    grt         { estimate_parasitics -global_routing }
    final       { read_spef $::env(RC_SPEF) }
    default     { error "unknown stage $::rc_stage" }
  }
}

# The port budgets count from the mean clock arrival of the registers, which
# the SDC reads from the timer, so the wires are known before it is read and
# are given again after it, as sign-off does.
rc_parasitics
set ::clock_tree_built [expr {$rc_stage ne "place"}]
source $::env(RC_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
rc_parasitics

# Exact lookup, because names hold brackets and dollar signs
proc rc_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}
