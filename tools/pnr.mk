# ============================================================================
# pnr.mk -- placement and routing tool settings
# ============================================================================

# laypnr runs the flow's steps in place of openroad and reads its commands
PNR_EXE := /usr/local/bin/laypnr

# Clock tree options of laypnr's own. Its builder spends skew on timing
# unless -max_skew bounds it, and the slew aim is sign-off's 60 ps limit at
# clock pins, met here at the slow corner so that typical keeps room.
PNR_CTS_ARGS := -max_skew 30 -max_slew 60

PNR_TOOL_SETTINGS := OPENROAD_EXE=$(PNR_EXE) CTS_ARGS="$(PNR_CTS_ARGS)"

# laypnr reads and writes its own database, so the final DEF is written by
# laypnr itself
PNR_WRITE_DEF = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)
