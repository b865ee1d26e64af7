# ============================================================================
# place_skip_io.tcl -- the first global placement, also with fixed pins
# ============================================================================

# The flow skips its placement without pins once every pin is placed, as
# the fixed pins are, but the scan stitch after it orders the chains by the
# flops' places. The same placement then runs here with the flow's own
# arguments.
if {[all_pins_placed]} {
  puts "All pins are placed: the placement without IOs runs here for the scan stitching"
  log_cmd global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}
