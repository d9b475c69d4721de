# ==============================================================================
# vcp_compact.toml: sign-off configuration of the compact derivative
# ==============================================================================

include = "signoff/vcp_compact.limits.toml"
design  = "designs/vcp_compact.json"

[files]
synth = "build/vcp_compact/1_synth.v"
def   = "build/vcp_compact/9_final.def"
gds   = "build/vcp_compact/9_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vcp_func.sdc"]
vars = { GRADE = "vcp_compact" }

[[mode]]
name = "shift"
sdc  = ["constraints/vcp_shift.sdc"]
vars = { GRADE = "vcp_compact" }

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
reason = "scan flops are swapped in and chains stitched by location after the first global placement, then ordered by the clock tree once it stands"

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
# Goals of release 1.5 for the derivative, against vcp in release 1.4 (run r39)
# ------------------------------------------------------------------------------

[[goal]]
figure = "standard_cell_power_mw"            # workload at TT: 25.10 mW for vcp in r39, no higher
value  = "power_mw - macro_power_mw"
max    = 25.10

[[goal]]
figure = "setup_slack_ns"                    # both modes, SS
min    = 0.020

[[goal]]
figure = "hold_slack_ns"                     # both modes, FF
min    = 0.008

[[goal]]
figure = "bench_random_throughput_pct"       # registers drawn freely: 77.31 % in release 1.4
min    = 77.31

[[goal]]
figure = "bench_throughput_pct"              # workload: 99.86 % in release 1.4
min    = 99.86

[[goal]]
figure = "router_violations"
max    = 0

[[goal]]
figure = "clock_skew_ns"                     # sign-off's skew figure; the own check from the ports is held to 50 ps
max    = 0.050
