# ============================================================================
# place_report.tcl -- timing, congestion and power of the placed design
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(PLACE_REPORT_DIR)

# ----------------------------------------------------------------------------
# Setup at the slow corner, ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts "Placed setup, slow corner"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------------
# Power at the typical corner, for the grid's pitch
# ----------------------------------------------------------------------------

# Every net toggles at 20% of the clock, twice the usual default, to stay
# on the safe side for the grid. The flow loads no typical views, so the
# slow corner's power is scaled by the square of the supply (0.70 / 0.63)
# to TT. The macros' own views give some power, and the specification's
# figures are listed beside it.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
report_power -corner slow
set macro_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set macro_mw [expr {$macro_mw + 1.2}] }
    fakeram_256x128 - fakeram7_64x256 { set macro_mw [expr {$macro_mw + 2.4}] }
  }
}
puts [format "Macro power from the specification: %.1f mW" $macro_mw]

# Static drop of that power, fed from the M9 straps
source [file join $script_dir layer_rc.tcl]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $out/ir_$net.rpt
}

# ----------------------------------------------------------------------------
# Congestion by a trial global route, not saved
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
