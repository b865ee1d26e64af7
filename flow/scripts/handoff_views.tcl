# ============================================================================
# handoff_views.tcl -- one corner's SPEF and Liberty view
# ============================================================================

source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, the one that the flow's hold
# repair on the routed layout uses, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

handoff_constraints $::env(HANDOFF_SPEF)

write_timing_model -library_name picabo_txs_$handoff_corner -cell_name picabo_txs $::env(HANDOFF_LIB)
puts "handoff: $handoff_corner view written to $::env(HANDOFF_LIB)"
