# ============================================================================
# checks.mk -- simulator commands of the project's own checks
# ============================================================================

CHECK_THREADS ?= 2

# Four-state simulation: top, file list, further options
CHECK_SIM4 = poppy sim -f $(2) --top $(1) --timescale 1ns/1ps \
             --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(3)

# Gate netlists run without the cells' specify blocks
CHECK_SIM4_GATES := -nospecify
