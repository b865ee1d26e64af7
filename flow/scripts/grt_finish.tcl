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
