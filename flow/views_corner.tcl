# ==============================================================================
# views_corner.tcl: timing model and parasitics of one corner
# ==============================================================================

set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
switch $corner {
    slow    { set libs $::env(LIBS_SLOW); set suffix ss }
    fast    { set libs $::env(LIBS_FAST); set suffix ff }
    default { error "views_corner: unknown corner $corner" }
}
set views $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# One corner only
# ------------------------------------------------------------------------------

# With both corners loaded, the fast model would take the slow corner's clock
# latency, which hides hold misses at the top.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/9_final.odb

# ------------------------------------------------------------------------------
# Functional constraints without port drivers
# ------------------------------------------------------------------------------

# The model would count the driving cell of the clock ports into every arc,
# and the top brings its own drivers, so the driving cells are left out.
set resolved [open $views/vcp_func.sdc r]
set model_sdc $::env(BUILD_DIR)/views_work/vcp_func_${suffix}_model.sdc
file mkdir [file dirname $model_sdc]
set target [open $model_sdc w]
set dropped 0
while {[gets $resolved line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $resolved
close $target
puts "views_corner: $dropped driving cells left out of $model_sdc"
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/vcp_$suffix.spef
read_spef $views/vcp_$suffix.spef

puts [format "views_corner %s: setup WNS %.2f ps, hold WNS %.2f ps" $corner \
    [worst_slack -max] [worst_slack -min]]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name vcp_$suffix -cell_name vcp $views/vcp_$suffix.lib
