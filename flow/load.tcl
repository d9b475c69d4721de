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

# ------------------------------------------------------------------------------
# Modes behind the tree
# ------------------------------------------------------------------------------

# Functional mode is timed on the two corners above and shift mode on scenes
# of its own, so that repair and reports see both. Parasitics, a SPEF or an
# estimate (placement, global_routing), come ahead of the constraints,
# because the port delays take their reference register from the clock
# arrivals that the constraints see, as in sign-off. A script that times
# functional mode alone first calls set_mode func before its first read_sdc.
proc add_shift_mode {parasitics} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(LIBS_SLOW)
    define_scene shift_fast -mode shift -liberty $::env(LIBS_FAST)
    if {$parasitics in {placement global_routing}} {
        estimate_parasitics -$parasitics
    } else {
        foreach scene [get_scenes] {
            read_spef -corner [get_name $scene] $parasitics
        }
    }

    set ::clock_tree_built 1
    read_sdc $::env(SDC_SHIFT)
    set_mode func
}

proc read_modes {parasitics} {
    set_mode func
    add_shift_mode $parasitics
    read_sdc $::env(SDC_FUNC)
}

# ------------------------------------------------------------------------------
# M9 supply straps
# ------------------------------------------------------------------------------

# Offset from the core's west edge to the centre of the first M9 strap, with
# the other net's straps half a mesh pitch further east. One pair straddles the
# middle of the channel between the bank columns, so that both nets have a
# pin strap over a queue macro there. The power grid builds the straps from
# this offset, and the floorplan places the queue macros by it.
proc m9_strap_offset {mesh_pitch} {
    set block [ord::get_db_block]
    set channel_west 0.0
    set channel_east 1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set channel_west [expr {max($channel_west, [$box xMax] / 1000.0)}]
        } else {
            set channel_east [expr {min($channel_east, [$box xMin] / 1000.0)}]
        }
    }
    set core_x0 [expr {[[$block getCoreArea] xMin] / 1000.0}]
    set offset [expr {fmod(($channel_west + $channel_east) / 2 - $mesh_pitch / 4 - $core_x0, $mesh_pitch)}]
    expr {round($offset / 0.008) * 0.008}
}
