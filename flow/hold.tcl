# ==============================================================================
# hold.tcl: hold repair with the kit's delay cells
# ==============================================================================

# The delay cells are barred with the other weakest sizes, and are freed for
# hold repair alone, where each drives one short wire to its register.
proc repair_hold {margin missed_only {setup 0}} {
    set hold_margin      $margin
    set hold_missed_only $missed_only
    set setup_margin     $setup
    if {$::env(HOLD_CELLS) ne ""} {
        unset_dont_use $::env(HOLD_CELLS)
    }
    source tools/hold_repair.tcl
    if {$::env(HOLD_CELLS) ne ""} {
        set_dont_use $::env(HOLD_CELLS)
    }
}
