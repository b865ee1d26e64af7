# ============================================================================
# place_skip_io.tcl -- the first global placement, also with fixed pins
# ============================================================================

# The flow skips its placement without pins once every pin is placed, as
# the fixed pins are, but the scan stitch after it orders the chains by the
# flops' places. The same placement then runs here with the flow's own
# arguments.
# Soft blockage of the staging channel's corner, with its cell share
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $::env(PLACE_CORNER_BLOCKAGE) x0 y0 x1 y1
set corner [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
$corner setMaxDensity $::env(PLACE_CORNER_DENSITY)
$corner setSoft
puts "Placement: soft blockage ($x0 $y0) ($x1 $y1) at $::env(PLACE_CORNER_DENSITY)%"

source [file join [file dirname [info script]] apb_region.tcl]

if {[all_pins_placed]} {
  puts "All pins are placed: the placement without IOs runs here for the scan stitching"
  log_cmd global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}
