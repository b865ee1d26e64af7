# ============================================================================
# picabo_txs.toml -- sign-off configuration of the block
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

# ----------------------------------------------------------------------------
# Inputs left unread
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pld_tkeep"]
reason = "the aligner takes each request's lanes and length from its own request information, so the payload's byte enables are not used"
