# ============================================================================
# config.mk -- design settings of the layout flow
# ============================================================================

FLOW_DIR      := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR   := $(patsubst %/,%,$(dir $(FLOW_DIR)))
PROJECT_BUILD ?= $(PROJECT_DIR)/build
TECH_MK       ?= $(PROJECT_BUILD)/tech/tech.mk

include $(TECH_MK)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = picabo_txs
export DESIGN_NICKNAME     = picabo_txs
export PLATFORM            = asap7

export PNR_NETLIST        ?= $(PROJECT_BUILD)/synth/picabo_txs.v
export SYNTH_NETLIST_FILES = $(PNR_NETLIST)
export SDC_FILE           ?= $(PROJECT_DIR)/sdc/picabo_txs_flow.sdc
export PNR_OUT            ?= $(PROJECT_BUILD)/pnr

# The flow unsets SDC_FILE before the clock tree, which reads it again, and
# the flow's SDC finds the functional one in the project's sdc folder.
export FLOW_SDC_FILE      := $(SDC_FILE)
export PROJECT_SDC_DIR     = $(PROJECT_DIR)/sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first flavour gives taps and fillers, the others come as extra views
MAIN_VT_TAG               := $(patsubst %VT,%,$(firstword $(TECH_VT)))
export ASAP7_USE_VT        = $(firstword $(TECH_VT))
export ADDITIONAL_LEFS     = $(filter-out %_$(MAIN_VT_TAG)_1x_220121a.lef,$(TECH_CELL_LEFS)) $(TECH_MACRO_LEFS)
export ADDITIONAL_GDS      = $(filter-out %_$(MAIN_VT_TAG)_220121a.gds,$(TECH_CELL_GDS))
export ADDITIONAL_LIBS     = $(TECH_MACRO_LIBS)

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(TECH_SLOW_LIBS) $(TECH_MACRO_LIBS)
export FAST_LIB_FILES      = $(TECH_FAST_LIBS) $(TECH_MACRO_LIBS)

export NUM_CORES          ?= 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed at RTL freeze from synthesis S4 (commit 4077857): 12,106.5 um2
# of cells and 14,651.3 um2 of macros at 47% give a core of 56,932 um2. At
# 3:2 that is 194.832 um (902 times 0.216 um) by 292.14 um (1,082 rows),
# 47.01% filled. The margins of 2.16 and 3.24 um keep the die at 3:2, 199.152
# by 298.62 um, or 59,471 um2.
export DIE_AREA            = 0 0 199.152 298.62
export CORE_AREA           = 2.16 3.24 196.992 295.38
export CORE_START_UTIL     = 47.01

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/floorplan.tcl

# ----------------------------------------------------------------------------
# Macros, taps and power grid
# ----------------------------------------------------------------------------

# One halo around every macro, a multiple of the row height
export MACRO_HALO          = 2.16
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl

# Release 1.2 is a drop-in for release 1.1, so every pin and macro stands
# fixed where release 1.1 has them (written from R16's final DEF by make
# fixed-placement) from the floorplan on. Set empty, the macros follow the
# unit areas and the pins their regions.
export FIXED_PLACEMENT_FILE ?= $(FLOW_DIR)/placement/release-1.1.txt
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/pdn_check.tcl

# Block power at TT for the grid's pitch: the placed cells' 47 mW at SS and
# 20% activity, scaled to 0.70 V, the macro views' 53 mW, the 26 mW that the
# specification adds for the macros, and some room for the clock tree
export PDN_POWER_MW       ?= 150

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

# The placer spreads cells until no bin holds more than this share, the
# plan's limit for the datapath region. The other regions need less, so one
# target serves the whole core.
export PLACE_DENSITY       = 0.55
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The staging channel's north-west corner, east of the west staging
# column's top and south of the west path banks, is where the CRC's nets
# cross the channel's buses. Filled to about 50%, it left up to three gcell
# edges over the global route's derated capacity (R17 to R27). A soft
# blockage caps its cells at a lower share during global placement only,
# and is removed before the placed DEF is written. Corners in um.
export PLACE_CORNER_BLOCKAGE = 87.3 135.0 100.0 157.6
export PLACE_CORNER_DENSITY  = 35

# The APB pins lie between x = 113.2 and 134.1 um on the south edge. Every
# register, latch and clock gate of pclk must be placed in this box beside
# them. Global placement keeps other cells out of it, so it starts 10 um
# above the edge, clear of the rows that the port buffers take at the pins,
# and 5 um east of SGE bank 3's halo, clear of the column under the staging
# channel's south mouth. Corners in um.
export APB_REGION          = 118.0 10.0 148.0 30.0
export APB_REGION_TYPE     = INCLUSIVE

# With every pin placed at the floorplan the flow skips its placement
# without pins, which the scan stitch needs, so place_skip_io.tcl runs it
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/place_skip_io.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL     = $(FLOW_DIR)/scripts/port_buffers.tcl
export SCAN_CHAINS         = 16
export SCAN_CHAIN_FILE     = $(PNR_OUT)/scan_chains.txt

export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/placed_report.tcl
export PLACED_DEF          = $(PNR_OUT)/placed.def

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built with the SRAM clock pins set aside, and the timing
# repair follows once the port budgets count from the built tree.
export PRE_CTS_TCL         = $(FLOW_DIR)/scripts/cts.tcl
export POST_CTS_TCL        = $(FLOW_DIR)/scripts/cts_timing.tcl

# Each SRAM is clocked through a gate of its own, placed beside its clock
# pin with the taps (macro_gates.tcl) and fed after the tree is built from
# the net that feeds the nearest register leaf buffer, or from a net up to
# MACRO_CLOCK_LEVELS_MAX buffer levels higher. The fakerams ask 50 ps of
# hold at every corner, and release 1.0 clocked them about 63 ps ahead of
# their registers at SS (R16, a BUFx12f one level up). The gate is about
# 40 ps slower than that buffer. One level up kept 32 ps of lead on trial G1
# of release 1.2, and two levels up gave 92 ps on R17, where the SRAM
# inputs took 17 hold buffers against R16's 348, while 169 hold buffers
# came onto SRAM read data, which had none. Each gate therefore starts
# MACRO_CLOCK_LEVELS_UP levels up and moves to the level whose lead over
# its leaf buffer's registers comes nearest MACRO_CLOCK_LEAD (ps, at the
# clock tree's estimate).
export MACRO_CLOCK_LEVELS_UP  ?= 1
export MACRO_CLOCK_LEVELS_MAX ?= 3
export MACRO_CLOCK_LEAD       ?= 63
export SKIP_CTS_REPAIR_TIMING = 1

# Repair works on both corners, with margins set from the largest change of
# an endpoint's slack between the stage and sign-off, measured on release
# 1.2's layouts R21 to R26 (the layer RC and stage margins record, section
# 11). The clock tree repairs setup alone. Its margin and the global
# route's were first raised to cover the input-port, reset and crossing
# paths that the global route's hold repair and the hold ECO later pad,
# whose change rose from 225 to 270 ps as the margin rose, because a
# faster path takes more padding. Those ends are now judged at the stage
# that pads them, and the other ends changed by at most 109 ps at the clock
# tree and 30 ps at global route, so 255 and 80 ps cover them with room.
# A hold repair at the clock tree (R23) took 17,068 hold buffers, and a
# global-route hold margin of 19 ps (R24) 17,321 against 7,190 at 14, which
# covers the 11 ps of hold optimism measured there. Placement repairs no
# timing.
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 10
export CTS_SETUP_MARGIN    = 255
export CTS_REPAIR_HOLD     = 0
export CTS_HOLD_MARGIN     = 10
export GRT_SETUP_MARGIN    = 80
export GRT_HOLD_MARGIN     = 14

# Extra hold margin at SRAM inputs for the global route's repair, given by
# raising the hold uncertainty of the SRAM clock pins during that step. The
# signed-off flow keeps 0, which leaves the uncertainty alone; other values
# served the stage-margin trials (the layer RC and stage margins record,
# section 7.5), where they moved the stage-margin miss to the clock tree's
# setup.
export GRT_MACRO_HOLD_MARGIN ?= 0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The estimate and its repair use the layer RC fitted to the extraction.
export GRT_LAYER_RC        = $(FLOW_DIR)/tech/layer_rc_fit.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_finish.tcl

# M6 keeps all its tracks, against 25% taken away on the other layers
export GRT_M6_ADJUSTMENT   = 0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = $(TECH_MIN_ROUTING_LAYER)
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER   = $(TECH_MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every flavour needs fillers of its own implant. The rows are filled ahead
# of detailed routing, so the decap cells' M1 shapes are routed around.
VT_TAGS                   := $(patsubst %VT,%,$(TECH_VT))
FILL_MASTERS               = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS          = $(foreach tag,$(VT_TAGS),$(addsuffix _ASAP7_75t_$(tag),$(FILL_MASTERS)))
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/fill.tcl

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/layer_rc.tcl

# Hold repair on the extracted layout, against 4.7 ps measured on R21 and
# R22
export ECO_HOLD_MARGIN     = 8

# The kit has no layout for the fakeram macros
export GDS_ALLOW_EMPTY     = fake.*
