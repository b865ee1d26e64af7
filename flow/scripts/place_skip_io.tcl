# ============================================================================
# place_skip_io.tcl -- the first global placement, also with fixed pins
# ============================================================================
#
# PRE_GLOBAL_PLACE_SKIP_IO_TCL. The flow's global_place_skip_io step skips
# its placement without IOs when every pin is already placed, as it is with
# FIXED_PLACEMENT_FILE (the pins come FIXED from the floorplan). The scan
# stitching that follows (scan_stitch.tcl, POST_GLOBAL_PLACE_SKIP_IO_TCL)
# orders the chains by the flops' places, and would then find every cell
# unplaced. So the same placement is run here, with the flow's own
# arguments; when some pin is not placed yet, the flow runs it itself and
# this does nothing.

if {[all_pins_placed]} {
  puts "All pins are placed: the placement without IOs runs here for the scan stitching"
  log_cmd global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}
