# ==============================================================================
# vcp_eco.toml: sign-off of release 1.2, the ECO on release 1.1
# ==============================================================================

include = "signoff/vcp.limits.toml"
name    = "vcp-eco"
design  = "build/vcp_eco/src/design.json"

[files]
synth = "build/vcp_eco/1_synth.v"
def   = "build/vcp_eco/9_final.def"
gds   = "build/vcp_eco/9_final.gds"

# ------------------------------------------------------------------------------
# Start of the ECO: the final layout of release 1.1
# ------------------------------------------------------------------------------

[frozen]
start  = "build/vcp/9_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO edits the logic behind the queue head registers and removes the gates that no longer drive, so placement and logic are not kept"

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

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_random_throughput_pct"       # registers drawn freely: 75.00 % in release 1.1
min    = 77.0

[[goal]]
figure = "bench_throughput_pct"              # workload: release 1.1 measured 99.86 %
min    = 99.86

[[goal]]
figure = "bench_accumulate_throughput_pct"   # accumulate chain: release 1.1 measured 86.92 %
min    = 86.92

[[goal]]
figure = "setup_slack_ns"                    # both modes, SS: +37.5 ps in release 1.1
min    = 0.020

[[goal]]
figure = "hold_slack_ns"                     # both modes, FF: +10.5 ps in release 1.1
min    = 0.008

[[goal]]
figure = "router_violations"
max    = 0

[[goal]]
figure = "clock_skew_ns"                     # sign-off's skew figure; the own check from the ports is held to 50 ps
max    = 0.050
