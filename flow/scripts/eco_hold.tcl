# ============================================================================
# eco_hold.tcl -- hold repair on the routed database
# ============================================================================

# Hold can fall by some picoseconds from global route to the extracted
# layout, at an SRAM input behind a long wire for example. Ends that miss
# the margin on the extracted layout get hold buffers here, and only the
# nets that they touch are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

set margin $::env(ECO_HOLD_MARGIN)
set spef_before $::env(RESULTS_DIR)/6_eco_before.spef
set spef_after $::env(RESULTS_DIR)/6_eco_after.spef

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

proc extracted_timing {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

extracted_timing $spef_before

# The port budgets count from the mean clock arrival of this routed tree,
# as at sign-off, rather than from the register that the clock tree stage
# chose, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
puts "ECO: before, worst setup [format %.2f [sta::worst_slack -max]] ps, worst hold [format %.2f [sta::worst_slack -min]] ps"
report_checks -path_delay min -group_path_count 10 -format end

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

if {[sta::worst_slack -min] >= $margin} {
  puts "ECO: every end meets the $margin ps hold margin, and the database is kept"
  write_db $::env(RESULTS_DIR)/6_eco.odb
  write_def $::env(RESULTS_DIR)/6_eco.def
  exit
}

# Cells and their places before the edit, to find what moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
detailed_placement
check_placement

# Nets of new and moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental

# The rows are filled again before the router, as in the flow
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extracted_timing $spef_after
puts "ECO: after, worst setup [format %.2f [sta::worst_slack -max]] ps, worst hold [format %.2f [sta::worst_slack -min]] ps"
report_checks -path_delay min -group_path_count 10 -format end
write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def
