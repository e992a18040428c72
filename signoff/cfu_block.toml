# ==============================================================================
# cfu_block.toml : sign-off entries that every speed grade of the channel
# fan-out unit shares, included by cfu.toml (1.125 GHz) and cfu_1250.toml
# ==============================================================================

# The timing audits of the routed layout run single-threaded for over an
# hour at 75,000 cells, past the default time-out.
patience = 3

# ==============================================================================
# Port budgets in shift mode
# ==============================================================================

# The tester's budget at every port in shift mode, 20% of the scan_clk period
# each way
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones and the chains are stitched after placement, so scan_in and scan_out are rewired there"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_core to clk_reg flip-flops; they carry data only in scan shift"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit words, and the register block ignores its low two bits"
