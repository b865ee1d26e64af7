# ============================================================================
# eco_timing.tcl -- routed database timed in one mode and corner
# ============================================================================

source $::env(ECO_TECH_TCL)

set corner $::env(ECO_CORNER)
switch $corner {
  SS      { set libs $tech_slow_libs }
  FF      { set libs $tech_fast_libs }
  default { error "unknown corner $corner" }
}
foreach lib [concat $libs $tech_macro_libs] {
  read_liberty $lib
}
read_db $::env(ECO_DB)

# The port budgets count from the mean clock arrival of the registers, so
# the wires come before the SDC and again after it.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set mode [file rootname [lindex [split [file tail $::env(ECO_SDC)] _] end]]
puts [format "eco_timing: %-6s %-5s %s  setup %8.2f ps  hold %7.2f ps" $::env(ECO_STAGE) $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
