# ============================================================================
# placed_report.tcl -- placed DEF and placement figures
# ============================================================================

# The corner's soft blockage served global placement alone, and DEF has no
# blockage that is both soft and partial
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# The pclk region served placement alone. Later legalization moves its
# members by a few sites at most, and the views stay plain.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_def $::env(PLACED_DEF)

# Timing at the slow corner, ideal clocks
puts "Placed timing"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

report_design_area
