# ============================================================================
# grt_setup.tcl -- layer RC and setup margin of global routing
# ============================================================================

# The layer RC fitted to this block's extraction replaces the platform's
# values for the global-route estimate and its repair. Only this step reads
# it, and later steps extract their own parasitics.
source $::env(GRT_LAYER_RC)

# Stage margins from the layer RC and stage margins record
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)

# M6 capacity
# The 512-bit write data crosses the west staging column and the read data
# the east one on M6, the only horizontal signal layer over the macros. The
# adjustment stands for tracks that detailed routing loses to pins and vias,
# and M6 has no pins. With 25% taken away run R7 overflowed on 42 M6 edges,
# and with 10% run R11 still on two at the west column's pin edge. The
# detailed router met every such edge with no violation, so M6 keeps its
# tracks.
set_global_routing_layer_adjustment M6 $::env(GRT_M6_ADJUSTMENT)
