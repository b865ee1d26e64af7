# ============================================================================
# floorplan.tcl -- M7 reservation and scan flop swap
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Reserved M7 tracks
source [file join $script_dir .. tech m7_reserve.tcl]
reserve_m7_tracks \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]

# Scan flops
source [file join $script_dir scan_swap.tcl]
