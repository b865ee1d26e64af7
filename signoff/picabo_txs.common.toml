# ============================================================================
# picabo_txs.common.toml -- sign-off tables shared by both releases
# ============================================================================

# The timing audit of one mode and corner took about 50 of its 60 minutes
# in run F4 and ran out of them in the release run F5 beside other jobs,
# so every tool's time-out is doubled.
patience = 2

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/picabo_txs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/picabo_txs_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models write by OR and the 64 x 256 one is an empty stub, so
# each macro is simulated from the project's own model.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "presetn"]
reason = "each port reset is asserted asynchronously and released by the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_clk_rst.held*", "u_pclk_rst.held*", "u_apb.u_core_rst_sync.held*"]
reason = "a reset of either domain asserts the other end of the APB handshake through a reset synchronizer in that end's own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.p_req*"]
reason = "the APB request of the four-phase handshake, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.c_ack*"]
reason = "the core acknowledge of the four-phase handshake, synchronized into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_*"]
reason = "write, address and data are held while the request is open and captured in clk once the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.c_rdata*", "u_apb.c_slverr*"]
reason = "read data and error are held while the acknowledge is high and taken in pclk once the synchronized acknowledge completes the access"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan_en reaches the clock gates at synthesis, and the chains join scan_in to scan_out in layout"

# ----------------------------------------------------------------------------
# Findings that the design explains
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the pclk tree to the clk tree, added by the scan stitch"

[[allow]]
what   = "unread_input"
names  = [
  "wr_desc[120]", "wr_desc[121]", "wr_desc[122]", "wr_desc[123]"
]
reason = "bits 123 to 120 of a descriptor are reserved in every format and ignored"

[[allow]]
what   = "unread_input"
names  = [
  "fb_data[29]", "fb_data[30]", "fb_data[31]", "fb_data[32]", "fb_data[33]",
  "fb_data[34]", "fb_data[35]", "fb_data[36]", "fb_data[37]", "fb_data[38]",
  "fb_data[39]", "fb_data[40]", "fb_data[41]", "fb_data[42]", "fb_data[43]",
  "fb_data[44]", "fb_data[45]", "fb_data[46]", "fb_data[47]", "fb_data[48]",
  "fb_data[49]", "fb_data[50]", "fb_data[51]", "fb_data[52]", "fb_data[53]",
  "fb_data[54]", "fb_data[55]", "fb_data[56]", "fb_data[57]", "fb_data[58]",
  "fb_data[59]", "fb_data[60]", "fb_data[61]", "fb_data[62]", "fb_data[63]"
]
reason = "bits 63 to 29 of a feedback word are reserved and ignored"
