# ============================================================================
# picabo_txs_func.sdc -- functional mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  909
set pclk_period 5000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Operation holds both test inputs low, which selects the synchronized
# resets and opens the clock gates' test enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so they take twice the derate.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc txs_port_budget {timing budget patterns} {
  set inputs  [get_ports -quiet -filter "direction == input"  $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$timing -max $budget $inputs
    set_input_delay {*}$timing -min 0       $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$timing -max $budget $outputs
    set_output_delay {*}$timing -min 0       $outputs
  }
}

# clk interfaces
set core [at_mean_arrival clk]
txs_port_budget $core 364 {pld_* dma_* wr_*}
txs_port_budget $core 455 {fb_* pkt_*}
txs_port_budget $core [expr {0.4 * $clk_period}] {scan_*}

# pclk interface
set apb [at_mean_arrival pclk]
txs_port_budget $apb 2250 {apb_*}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# rst_n is asserted at any time and released through the core reset
# synchronizer, so its way to the synchronizer flops keeps only a bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn does the same for the APB reset synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and pclk are asynchronous. From pclk, the request and the APB side's
# reset state enter two-flop synchronizers, and the held write, address and
# data are read only after the request has passed them. Each path is bounded
# to one core period to keep its wire short, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# From clk, the acknowledge and the core side's reset state enter two-flop
# synchronizers, and the read data and error are taken only after the
# acknowledge has passed them. Bounded and without hold check as above.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
