# ============================================================================
# pins.tcl -- pin edges by port prefix, clear of the macros
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir units.tcl]

# With FIXED_PLACEMENT_FILE, macro_place.tcl placed every pin FIXED at the
# floorplan. The pin placer then moves none of them (place_pins places only
# pins that are not fixed, here none), so no region is set: this only checks
# that each pin is still FIXED where the file has it.
if {[info exists ::env(FIXED_PLACEMENT_FILE)] && $::env(FIXED_PLACEMENT_FILE) ne ""} {
  source [file join $script_dir fixed_placement.tcl]
  set count [verify_fixed_pins $::env(FIXED_PLACEMENT_FILE)]
  puts "Pins: all $count FIXED where $::env(FIXED_PLACEMENT_FILE) has them; no regions"
  return
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

# Outline of a group of macros, halos included
proc macro_extent {insts halo} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu) - $halo)}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu) - $halo)}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu) + $halo)}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu) + $halo)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set path_banks [macros_by_role fakeram_256x64 {*u_seq*g_bank*}]
set sge_banks [macros_by_role fakeram_256x64 {*u_gather*g_bank*}]
set queue_state [macros_by_role fakeram_256x128 {*u_wr*u_qstate*}]
lassign [macro_extent $path_banks $halo] band_x0 band_y0 band_x1 band_y1
lassign [macro_extent $sge_banks $halo] sge_x0 sge_y0 sge_x1 sge_y1
lassign [macro_extent $queue_state $halo] queue_x0 queue_y0 queue_x1 queue_y1

proc edge_range {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# Payload and DMA requests from the SGE row to the north-west corner
set west [edge_range left $sge_y1 $band_y1]
set_io_pin_constraint -pin_names [get_ports {pld_* dma_*}] -region $west

# Packets above the queue-state macro
set east [edge_range right $queue_y1 $band_y1]
set_io_pin_constraint -pin_names [get_ports {pkt_*}] -region $east

# Feedback over the path banks and the record cache between them
set north [edge_range top $band_x0 $band_x1]
set_io_pin_constraint -pin_names [get_ports {fb_*}] -region $north

# Work requests, APB, scan, clocks and resets between the south macros
set south [edge_range bottom $sge_x1 $queue_x0]
set_io_pin_constraint -pin_names [get_ports {wr_* apb_* scan_* clk rst_n pclk presetn}] -region $south

puts "Pin regions: west $west, east $east, north $north, south $south"
