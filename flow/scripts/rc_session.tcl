# ============================================================================
# rc_session.tcl -- one stage's database timed in one mode and corner
# ============================================================================

source $::env(RC_TECH_TCL)

# Corner
set rc_corner [expr {[info exists ::env(RC_CORNER)] ? $::env(RC_CORNER) : "SS"}]
switch $rc_corner {
  SS      { set rc_libs $tech_slow_libs }
  FF      { set rc_libs $tech_fast_libs }
  default { error "unknown corner $rc_corner" }
}
foreach lib [concat $rc_libs $tech_macro_libs] {
  read_liberty $lib
}
read_db $::env(RC_DB)

# RC set-up: the platform's values, then any fitted file on top
foreach file $::env(RC_LAYERS) {
  source $file
}

# The tree step estimates clock wires on M5 (flow/scripts/cts.tcl), and its
# repair ran with that value.
set rc_stage $::env(RC_STAGE)
if {$rc_stage eq "cts"} {
  set_wire_rc -clock -layer M5
}

# Parasitics of the stage. The routed stages read a SPEF: sign-off's own,
# or the flow's extraction, as the hold ECO saw it.
proc rc_parasitics {} {
  switch $::rc_stage {
    place - cts   { estimate_parasitics -placement }
    grt           { estimate_parasitics -global_routing }
    final - eco   { read_spef $::env(RC_SPEF) }
    default       { error "unknown stage $::rc_stage" }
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
