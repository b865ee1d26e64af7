# ============================================================================
# margins.mk -- placement-stage setup margin, outside the layout flow
# ============================================================================

# Placement repairs no timing, so the layout flow never reads these. The
# stage-margin report judges them against a routed run and its sign-off,
# and CI judges the placed design with them.

# Largest setup change of a clocked endpoint from placement to sign-off,
# +100.4 ps on R33 at a clock gate's enable (+91 ps on release 1.2's
# layouts, R25), with 4% added for the difference between runs (the layer
# RC and stage margins record, sections 11 and 13). Ends under a set_max_delay bound are left out, because their
# change there is the clock tree's insertion delay, and so are ends whose
# worst path can pass a hold buffer that the global route or the hold ECO
# inserts later, up to 255 ps, which those stages time.
PLACE_SETUP_MARGIN   = 105

# Largest setup slack that the later stages added to a clocked endpoint
# below that margin, +249.4 ps on R29, +259.9 on R25 and up to +316.7 on
# release 1.2's other layouts, rounded down from the smallest. The worst
# placed slack less the margin must not fall below minus this.
PLACE_SETUP_RECOVERY = 249
