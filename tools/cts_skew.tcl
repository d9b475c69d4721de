# ==============================================================================
# cts_skew.tcl: clock tree build with a skew bound
# ==============================================================================

# The tree builder trades skew for data path slack unless the skew is bounded.
# tree_options holds the stage's own options of the call. Latencies that the
# stage set on clock pins are built as skew with -latency_as_skew and then
# removed; without it those pins would stay ideal.
set router_options [list -max_skew $::env(CTS_MAX_SKEW)]
if {$::env(TREE_PLAN)} {
    lappend router_options -latency_as_skew
}
clock_tree_synthesis {*}$tree_options {*}$router_options
