# ============================================================================
# fill.tcl -- fillers and decaps placed ahead of detailed routing
# ============================================================================

# Decap cells carry M1 shapes of their own, so every row is filled before
# detailed routing, which then keeps its wires clear of them. The largest
# cells go first, which keeps the filler count low.
filler_placement $::env(FILL_CELLS)
check_placement
