# ============================================================================
# margins.mk -- placement-stage setup margin, outside the layout flow
# ============================================================================

# Placement repairs no timing, so the layout flow never reads these. The
# stage-margin report judges both against a routed run and its sign-off,
# and CI judges the placed design with them.

# Largest setup change of a clocked endpoint from placement to sign-off on
# layout R16, +133.7 ps, rounded up (the layer RC and stage margins record,
# section 9). Ends under a set_max_delay bound are left out, because their
# change there is the clock tree's insertion delay.
PLACE_SETUP_MARGIN   = 134

# Largest setup slack that the later stages added to a clocked endpoint
# below that margin on R16, +206.1 ps, rounded down. The worst placed slack
# less the margin must not fall below minus this.
PLACE_SETUP_RECOVERY = 206
