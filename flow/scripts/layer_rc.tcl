# ============================================================================
# layer_rc.tcl -- resistance of the supply-only layers M8 and M9
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the power-grid
# analysis. These values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
