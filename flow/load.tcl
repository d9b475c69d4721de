# ==============================================================================
# load.tcl: technology, cell views and corners for every stage
# ==============================================================================

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}
