# ==============================================================================
# views_sdc.tcl: hand-off constraints of one mode, resolved
# ==============================================================================

source flow/load.tcl
read_db $::env(BUILD_DIR)/9_final.odb

set mode  $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views

# ------------------------------------------------------------------------------
# Constraints as sign-off reads them
# ------------------------------------------------------------------------------

# Both corners are loaded, so that each port budget refers to the register
# nearest the mean clock arrival at every corner, as in the mode's own SDC.
set ::clock_tree_built 1
switch $mode {
    func    { read_sdc $::env(SDC_FUNC) }
    shift   { read_sdc $::env(SDC_SHIFT) }
    default { error "views_sdc: unknown mode $mode" }
}

set written $::env(BUILD_DIR)/views_work/vcp_$mode.sdc
file mkdir [file dirname $written]
write_sdc -digits 4 $written

# ------------------------------------------------------------------------------
# Hand-off copy
# ------------------------------------------------------------------------------

# The writer names the slow library in each driving cell. The name is dropped,
# so that the cell is found in the library of whichever corner is loaded.
set source [open $written r]
set target [open $views/vcp_$mode.sdc w]
puts $target "# vcp_$mode.sdc: constraints of the $mode mode, resolved from the final layout"
set drivers 0
while {[gets $source line] >= 0} {
    if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} continue
    if {[string match "source *" $line]} { error "views_sdc: $line" }
    if {[regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line]} { incr drivers }
    puts $target $line
}
close $source
close $target
puts "views_sdc: wrote $views/vcp_$mode.sdc, $drivers driving cells without a library name"
