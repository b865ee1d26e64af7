# ============================================================================
# picabo_txs_shift.sdc -- scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# One 100 MHz tester clock drives both clock ports, so the two clocks are
# in phase and timed against each other.
set test_period 10000

create_clock -name clk  -period $test_period [get_ports clk]
create_clock -name pclk -period $test_period [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds both test inputs high, which routes the resets from their pins
# and holds every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Every port takes 40% of the tester period. The resets are plain inputs
# here, because scan mode takes them straight from the pins.
set budget [expr {0.4 * $test_period}]

# clk ports
set core [at_mean_arrival clk]
txs_port_budget $core $budget {pld_* dma_* wr_* fb_* pkt_* scan_* rst_n}

# pclk ports
set apb [at_mean_arrival pclk]
txs_port_budget $apb $budget {apb_* presetn}
