# ============================================================================
# pnr.mk -- placement and routing tool settings
# ============================================================================

# laypnr runs the flow's steps in place of openroad and reads its commands
PNR_EXE           := /usr/local/bin/laypnr
PNR_TOOL_SETTINGS := OPENROAD_EXE=$(PNR_EXE)
