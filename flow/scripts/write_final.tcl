# ============================================================================
# write_final.tcl -- final DEF from the final database
# ============================================================================

read_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
