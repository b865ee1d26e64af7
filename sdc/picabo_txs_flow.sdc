# ============================================================================
# picabo_txs_flow.sdc -- layout flow constraints, test inputs left free
# ============================================================================

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------

# The flow copies this file into its own results, so the functional file is
# found through the project's sdc folder, which the flow passes in.
source [file join $::env(PROJECT_SDC_DIR) picabo_txs_func.sdc]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# scan_en and scan_mode are left free so that the flow times the shift
# paths and repairs their hold, and buffers both nets for slew and load,
# which it skips on a net under case analysis. The sign-off modes hold them
# at 0 or 1 by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]

# No sign-off mode times scan_en or scan_mode, which both modes hold
# constant, so their setup is not repaired at 909 ps. Their hold stays.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Hold as in shift
# ----------------------------------------------------------------------------

# Shift mode clocks clk and pclk in phase and takes both resets from their
# pins at the mean clock arrival. The functional hold exceptions on the
# crossings and the resets are taken back here, so that the flow also
# repairs the hold and removal that shift mode times.
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
