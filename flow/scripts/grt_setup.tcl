# ============================================================================
# grt_setup.tcl -- layer RC and setup margin of global routing
# ============================================================================

# The layer RC fitted to this block's extraction replaces the platform's
# values for the global-route estimate and its repair. Only this step reads
# it, and later steps extract their own parasitics.
source $::env(GRT_LAYER_RC)

# Stage margin from the layer RC and stage margins record
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
