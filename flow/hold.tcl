# ==============================================================================
# hold.tcl: hold repair with the kit's delay cells
# ==============================================================================

# The delay cells are barred with the other weakest sizes, and are freed for
# hold repair alone, where each drives one short wire to its register.
proc repair_hold {margin {setup 0}} {
    set hold_margin  $margin
    set setup_margin $setup
    if {$::env(HOLD_CELLS) ne ""} {
        unset_dont_use $::env(HOLD_CELLS)
    }
    source tools/hold_repair.tcl
    if {$::env(HOLD_CELLS) ne ""} {
        set_dont_use $::env(HOLD_CELLS)
    }
}

# The data inputs change no earlier than the mean clock arrival, so an input
# register clocked late needs delay on its bit. A bit whose hold slack at FF
# is under the target gets the smallest delay cell that brings it there as
# its port buffer, which holds every register that the bit reaches; the
# others keep a plain buffer and the setup slack that goes with it. The
# target lies above the ECO's margin because routing takes back part of what
# the placement estimates give, and the cells are kept from later repair,
# which would otherwise size some of them back to buffers.
proc delay_data_inputs {target} {
    set delayed [dict create]
    set checked 0
    foreach port [get_ports $::env(DELAY_INPUTS)] {
        incr checked
        if {[get_property $port slack_min] >= $target} continue
        set buffer ""
        foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
            if {[get_property $pin direction] eq "input"} {
                set buffer [get_cells -of_objects $pin]
            }
        }
        if {$buffer eq "" || ![string match BUF* [get_property $buffer ref_name]]} {
            error "[get_name $port] drives no port buffer"
        }
        foreach cell $::env(DELAY_INPUT_CELLS) {
            replace_cell $buffer $cell
            if {[get_property $port slack_min] >= $target} break
        }
        set_dont_touch $buffer
        dict incr delayed $cell
    }
    set total [tcl::mathop::+ 0 {*}[dict values $delayed]]
    puts "delay cells: $total of $checked data inputs under $target ps of hold slack at FF ($delayed)"
}
