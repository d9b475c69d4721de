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

set strap_pitch $::env(PDN_STRAP_PITCH)
set mesh_pitch  $::env(PDN_MESH_PITCH)

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# One M5 pair stands on the middle of the channel between the bank columns,
# in line with the queue macros, and the others follow at the pitch. The outer pairs
# then stand about 6 um from the bank pins, whose wires need those M5 tracks,
# and the rail runs at both channel edges stay short.
set channel_west 0.0
set channel_east 1e9
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set channel_west [expr {max($channel_west, [$box xMax] / 1000.0)}]
    } else {
        set channel_east [expr {min($channel_east, [$box xMin] / 1000.0)}]
    }
}
set core_x0   [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set m5_pair   [expr {($channel_west + $channel_east) / 2 - 0.144}]
set m5_offset [expr {fmod($m5_pair - $core_x0, $strap_pitch)}]
set m5_offset [expr {round($m5_offset / 0.024) * 0.024}]
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 \
    -pitch $strap_pitch -offset $m5_offset -extend_to_boundary

# The M8 straps stay narrower than the 0.64 um that M6 allows across its
# direction, because the M6 landing pad of each M5 to M8 stack is as tall
# as the M8 strap. Nets alternate every half pitch, which keeps the 1 um
# spacing of long M8 and M9 edges.
set m8_gap [expr {$mesh_pitch / 2 - 0.544}]
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing $m8_gap \
    -pitch $mesh_pitch -offset 2.000

# One M9 pair straddles the middle of the channel, like the M5 pair.
set m9_offset [expr {fmod(($channel_west + $channel_east) / 2 - $mesh_pitch / 4 - $core_x0, $mesh_pitch)}]
set m9_offset [expr {round($m9_offset / 0.008) * 0.008}]
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing [expr {$mesh_pitch / 2 - 1.600}] \
    -pitch $mesh_pitch -offset $m9_offset

# M6 straps lie midway between M8 straps, so that no landing pad merges
# with them into an M6 shape taller than the rule allows.
set m6_offset [expr {2.000 + $mesh_pitch / 4 - 0.192}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -pitch [expr {2 * $mesh_pitch}] -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
# The M4 pad of each rail-to-strap stack stands on the rail and takes two
# M4 tracks from every gcell column of an M5 strap, which all horizontal
# wires across the channel must pass. On the routing grid it takes one.
set rail_via_options {}
if {$::env(PDN_RAIL_VIA_ONGRID) ne ""} {
    set rail_via_options [list -ongrid $::env(PDN_RAIL_VIA_ONGRID)]
}
add_pdn_connect -grid core -layers {M2 M5} {*}$rail_via_options
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# A macro as wide as one M5 pitch and a pair always lies under a whole core
# M5 pair, and the core grid stands over it unchanged. A narrower one gets
# M5 straps of its own.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m5_pair_width [expr {2 * 0.216 + 0.072}]
set wide_macros   {}
set narrow_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$master getName]
    if {$name in $wide_macros || $name in $narrow_macros} continue
    if {[$master getWidth] / double($dbu) >= $strap_pitch + $m5_pair_width} {
        lappend wide_macros $name
    } else {
        lappend narrow_macros $name
    }
}

# The M4 supply pins of a wide macro are joined by the core M5 straps that
# pass over it.
if {[llength $wide_macros]} {
    define_pdn_grid -name wide_macros -voltage_domains CORE -macro -cells $wide_macros -halo {0 0 0 0}
    add_pdn_connect -grid wide_macros -layers {M4 M5}
}

# A narrow macro joins its M4 pins to three M5 pairs of the core's width,
# centred on it, and lands them on the core M8 straps, which run on over it
# and meet M9 straps of both nets within half a mesh pitch of any position.
# The grid has no M8 of its own, because that would cut the core M8 straps
# at the macro's edges and leave it only the M9 straps right above it.
foreach name $narrow_macros {
    set width  [expr {[[[ord::get_db] findMaster $name] getWidth] / double($dbu)}]
    set offset [expr {round(($width / 2 - 1.6 - (0.216 + 0.072) / 2) * $dbu) / double($dbu)}]
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $name -halo {0 0 0 0} -grid_over_boundary
    add_pdn_stripe -grid $name -layer M5 -width 0.216 -spacing 0.072 -pitch 1.6 -offset $offset \
        -starts_with GROUND
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch 0.078
}

file mkdir $::env(BUILD_DIR)/reports
set via_report $::env(BUILD_DIR)/reports/pdn_failed_vias.rpt
pdngen -failed_via_report $via_report

write_db $::env(BUILD_DIR)/3_pdn.odb

# The power grid check reads a missing failed-via report as no failed via
# only where this line ends the stage's log.
puts "pdn: done, $::env(BUILD_DIR)/3_pdn.odb written, failed vias to $via_report"
