# ============================================================================
# tools.mk -- tool choices of the flow, one fragment per step
# ============================================================================

-include tools/sim.mk
-include tools/synth.mk
-include tools/equiv.mk
-include tools/mutants.mk
-include tools/pnr.mk
-include tools/checks.mk
