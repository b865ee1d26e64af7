# ============================================================================
# picabo_txs.toml -- sign-off configuration of release 1.4
# ============================================================================

include = ["signoff/picabo_txs.limits.toml", "signoff/picabo_txs.common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/picabo_txs.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# Design review R5 is asserted in the pending run: a second queue takes the
# next turn after the first queue's first packet. This fault holds a new
# message until no other queue is served, which that run must catch.
[[fault]]
patch = "tests/faults/second_queue_waits.patch"
fails = "bench:run/test=pending"

# The return check must set STATUS.DMA_ERROR on the short and the long
# return of the core_reset run.
[[fault]]
patch = "tests/faults/never_sets_dma_error.patch"
fails = "bench:run/test=core_reset"

# Design review E1: the beats drained after a core reset must never be
# compared, or the STATUS read after they have drained fails.
[[fault]]
patch = "tests/faults/compares_drained_beats.patch"
fails = "bench:run/test=core_reset"

# A queue's next message must be cut from registers when the queue is served
# alone, or one queue of one-packet messages runs at 9 cycles a packet.
[[fault]]
patch = "tests/faults/next_message_through_state_word.patch"
fails = "bench:run/test=rate"

# A cut must not wait for SGE writes taken after its send, or a send
# followed by a burst of writes misses the first-header limit.
[[fault]]
patch = "tests/faults/cuts_wait_for_later_writes.patch"
fails = "bench:run/test=latency"

# ----------------------------------------------------------------------------
# Inputs left unread
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pld_tkeep"]
reason = "the aligner takes each request's lanes and length from its own request information, so the payload's byte enables are not used"

# ----------------------------------------------------------------------------
# Drop-in for release 1.3
# ----------------------------------------------------------------------------

# The mainline is a new layout of release 1.3's function with the APB
# completion mended, placed afresh because a new synthesis gives other cells
# and nets. The chip sees the same ports, pins, pin order and outline, which
# release 1.3's final layout gives, rebuilt from its release commit.
[frozen]
start  = "build/release-1.3/build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a new synthesis and placement of release 1.3's function with the APB completion at a repeated core reset mended, whose cells and nets differ from release 1.3's, so only the boundary is kept"

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# Release 1.1 drew 96.69 mW on the workload, and its cells covered
# 15,537 um2. The gated SRAM clocks and the cells' own savings must bring the
# block to 80 mW at most without growing the cells.
[[goal]]
figure = "power_mw"
max    = 80.0

[[goal]]
figure = "cell_area_um2"
max    = 15537
