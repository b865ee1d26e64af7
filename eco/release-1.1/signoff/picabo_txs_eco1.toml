# ============================================================================
# picabo_txs_eco1.toml -- sign-off configuration of release 1.1
# ============================================================================

include = ["signoff/picabo_txs.limits.toml", "signoff/picabo_txs.common.toml"]
design  = "build/eco/src/design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The patched copy of the sources and its synthesis, and the ECO on release
# 1.0's routed database
[files]
synth = "build/eco/synth/picabo_txs.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Every run reads the copy's cases through +cases, which sign-off names
# as ',cases=cases' after the run.

# Design review R5 is asserted in the pending run: a second queue takes the
# next turn after the first queue's first packet. This fault holds a new
# message until no other queue is served, which that run must catch. The
# bench runs on the patched copy, so the copy is made again from the
# faulty sources.
[[fault]]
patch = "tests/faults/second_queue_waits.patch"
build = "make eco-src"
fails = "bench:run/test=pending,cases=cases"

# The return check must set STATUS.DMA_ERROR on the short and the long
# return of the core_reset run.
[[fault]]
patch = "eco/faults/never_sets_dma_error.patch"
fails = "bench:run/test=core_reset,cases=cases"

# Design review E1: the beats drained after a core reset must never be
# compared, or the STATUS read after they have drained fails.
[[fault]]
patch = "eco/faults/compares_drained_beats.patch"
fails = "bench:run/test=core_reset,cases=cases"

# ----------------------------------------------------------------------------
# Inputs that release 1.1 leaves unread
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pld_tkeep"]
reason = "the aligner takes each request's lanes and length from its own request information, so the payload's byte enables are not used"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------------

# The ECO adds its cells to release 1.0's routed layout and moves none.
# The five cells below are the part of the STATUS read mux that fed
# u_cfg.cack_rdata[1] alone in the released layout. Bit 1 now takes a new
# cone, so they drive nothing and are removed.
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_cfg._2245_", "u_cfg._2246_", "u_cfg._2285_", "u_cfg._2286_", "u_cfg._2423_"]
reason = "the old read-mux cells of STATUS bit 1, left without a load when u_cfg.cack_rdata[1] moves to the new cone"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# The patched synthesis differs from the released one in the fan-in cones
# of the four new registers and of u_cfg.cack_rdata[1], 90 logic cells. The
# released layout already holds 80 of their functions at 24 nets, so the
# ECO list adds the 4 registers and 10 logic cells. The bound adds the
# buffer of the newly read port pld_tlast, up to three hold buffers on each
# of the 8 new data and scan inputs, and one buffer on each of the 24 reused
# nets, which gain a load: 14 + 1 + 24 + 24 = 63.
[[goal]]
figure = "cells_added"
max    = 63

# In the released layout exactly five cells of u_cfg.cack_rdata[1]'s data
# cone feed no other pin.
[[goal]]
figure = "cells_removed"
max    = 5

[[goal]]
figure = "cells_moved"
max    = 0

# The ECO connects 56 nets: the 39 of its list, the port net of pld_tlast,
# and for each new scan register its scan input, the scan input of the flop
# after it, its clock leaf and its scan enable. Each repair buffer adds a
# net and changes one, 48 for the 24 buffers above, and the router may move
# aside as many neighbours as the ECO connects: 56 + 48 + 56 = 160.
[[goal]]
figure = "nets_rerouted"
max    = 160
