# ============================================================================
# sim.mk -- simulator commands of the testbench
# ============================================================================

# Two-state simulation, built as sign-off builds the bench
SIM_THREADS ?= 3
SIM_BUILD    = verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -O2 -j $(SIM_THREADS) \
               --top-module $(1) -Mdir $(2) $(3)
SIM_EXE      = $(2)/V$(1)

# Four-state simulation from a file list
SIM4_RUN     = poppy sim -f $(2) --top $(1) --timescale 1ns/1ps --seed $(3) $(4)
