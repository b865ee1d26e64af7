# ============================================================================
# rc_probe.tcl -- global-route estimates per layer, for the RC fit
# ============================================================================

source $::env(RC_TECH_TCL)
foreach lib [concat $tech_slow_libs $tech_macro_libs] {
  read_liberty $lib
}
read_db $::env(RC_DB)
set out $::env(RC_PROBE_DIR)
file mkdir $out

# Signal layers up to the top one, and every via layer
set tech [ord::get_db_tech]
set top [[$tech findLayer $tech_max_routing_layer] getRoutingLevel]
set routing {}
set cuts {}
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING {
      if {[$layer getRoutingLevel] <= $top} {
        lappend routing [$layer getName]
      }
    }
    CUT { lappend cuts [$layer getName] }
  }
}

# Clock nets, which serve the resistance fit alone
set file [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $file [$net getName]
  }
}
close $file

# The set-up as it stands, to check that the probes add up to it
foreach file $::env(RC_LAYERS) {
  source $file
}
estimate_parasitics -global_routing -spef_file $out/setup.spef

# Each probe leaves one layer at 1 kohm/um and 1 fF/um and every other
# value at 0, so the estimate of a net is its length on that layer. The via
# probe keeps the platform's via resistances alone.
foreach probe [concat $routing via] {
  foreach file $::env(RC_LAYERS) {
    source $file
  }
  set_wire_rc -signal -resistance 0 -capacitance 0
  set_wire_rc -clock -resistance 0 -capacitance 0
  foreach layer $routing {
    set value [expr {$layer eq $probe ? 1 : 0}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  if {$probe ne "via"} {
    foreach cut $cuts {
      set_layer_rc -via $cut -resistance 0
    }
  }
  estimate_parasitics -global_routing -spef_file $out/$probe.spef
}
