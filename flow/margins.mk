# ============================================================================
# margins.mk -- placement-stage setup margin, outside the layout flow
# ============================================================================

# Placement repairs no timing, so the layout flow never reads these. The
# stage-margin report judges them against a routed run and its sign-off,
# and CI judges the placed design with them.

# Largest setup change of a clocked endpoint from placement to sign-off on
# release 1.2's layouts R21 and R22, +252 ps, with 1% added for the
# difference between runs (the layer RC and stage margins record, section
# 11). The largest changes are input-port paths into the skid buffers, whose
# global-route hold repair adds up to eight buffers. Ends under a
# set_max_delay bound are left out, because their change there is the
# clock tree's insertion delay.
PLACE_SETUP_MARGIN   = 255

# Largest setup slack that the later stages added to a clocked endpoint
# below that margin, +290.6 ps on R22 and +315.9 on R21, rounded down from
# the smaller. The worst judged placed slack less the margin must not fall
# below minus this.
PLACE_SETUP_RECOVERY = 280

# Paths left to the later repair, as ENDPOINT<STARTPOINT. The sequencer's
# tag compare starts at the cut destination in the work-request unit, at
# the south-east, and ends in the path banks' addresses, the record cache
# and its clock-gate enables in the north band. Placement leaves the span
# unbuffered, at -94.7 ps on R21 and R22, and the clock tree's repair
# rebuffers it: its 30 bank-address ends reached +170 to +194 ps at sign-off
# on R21.
PLACE_RECOVERED_PATHS = u_seq.*<u_wr.cut_dest*
