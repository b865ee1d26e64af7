# ============================================================================
# grt_finish.tcl -- end of global routing
# ============================================================================

# The SRAM clock pins' raised hold uncertainty (grt_setup.tcl) served this
# step's repair alone: it is taken off before the database and the SDC are
# written, so that later steps time the SRAM inputs as sign-off does.
if {![info exists ::grt_macro_hold_margin]} {
  error "grt_finish: grt_setup.tcl did not run"
}
if {$::grt_macro_hold_margin != 0} {
  if {[llength $::grt_macro_clock_pins] == 0} {
    error "grt_finish: grt_setup.tcl set no macro clock pin"
  }
  unset_clock_uncertainty -hold $::grt_macro_clock_pins
  puts "Global route: hold uncertainty of [llength $::grt_macro_clock_pins] macro clock pins back to their clock's"
}

# Full route of the repaired netlist
# The repair's incremental route left one to three gcell edges over the
# derated capacity in the staging and path-bank channels on R17 and R18,
# where release 1.0's R16 had none. A full route of the repaired netlist
# spreads those nets again (three edges to one on R19), and the guides are
# written anew from it.
set grt_report $::env(REPORTS_DIR)/congestion_post_finish.rpt
global_route -congestion_report_file $grt_report {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
