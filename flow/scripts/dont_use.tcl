# ============================================================================
# dont_use.tcl -- barred cells for the repair before placement
# ============================================================================

# The flow bars cells only from placement on, but already resizes at the
# floorplan, where it would otherwise swap cells to barred flavours.
set_dont_use $::env(DONT_USE_CELLS)
