# ==============================================================================
# pdn.tcl: power grid of vcp from the rails to the M9 pins
# ==============================================================================

source flow/load.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2, vertical M5 straps, sparse M6 straps, and the M8/M9
# mesh whose M9 straps are the block's supply pins. M7 carries only the via
# landings of the M5 to M8 stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 \
    -pitch $::env(PDN_STRAP_PITCH) -offset 1.404 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -pitch [expr {2 * $::env(PDN_STRAP_PITCH)}] -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 \
    -pitch $::env(PDN_MESH_PITCH) -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 \
    -pitch $::env(PDN_MESH_PITCH) -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The M4 supply pins of each macro are joined by the M5 straps that pass
# over it. No M6 strap crosses a macro, because M6 is the only horizontal
# signal layer above the banks.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_cells [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [lsort -unique $macro_cells] -obstructions {M6} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(BUILD_DIR)/3_pdn.odb
