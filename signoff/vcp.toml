# ==============================================================================
# vcp.toml: sign-off configuration of the vcp macro
# ==============================================================================

include = "signoff/vcp.limits.toml"
design  = "design.json"

[files]
synth = "build/vcp/1_synth.v"
def   = "build/vcp/9_final.def"
gds   = "build/vcp/9_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vcp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcp_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros: the kit ships no usable model of either
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------------------
# Scan, added by the layout flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after the first global placement, then ordered by clock arrival once the tree stands (release 1.1)"

[power]
mode     = "func"
workload = "test=workload"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk domain to the axi_clk domain"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32 bits wide and decoded on address bits 11 to 2, so the byte offset within a word is not read"
