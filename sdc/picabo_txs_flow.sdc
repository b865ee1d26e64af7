# ============================================================================
# picabo_txs_flow.sdc -- layout flow constraints, scan enable left free
# ============================================================================

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------

# The flow copies this file into its own results, so the functional file is
# found through the project's sdc folder, which the flow passes in.
source [file join $::env(PROJECT_SDC_DIR) picabo_txs_func.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is left free so that the flow times the shift paths and repairs
# their hold, and buffers scan_en to every scan flop and clock gate. The
# sign-off modes hold it at 0 or 1 by case analysis.
unset_case_analysis [get_ports scan_en]

# No sign-off mode times scan_en, which both modes hold constant, so its
# setup to the scan flops and clock gates is not repaired at 909 ps. Its
# hold and its buffering for slew and load stay.
set_false_path -setup -from [get_ports scan_en]
