# ==============================================================================
# bank_lead.tcl: bank clock leads trimmed on extracted wires
# ==============================================================================

# The tree stage hangs each bank clock pin on the tree through a buffer of its
# own, chosen on placement estimates. Routing then moved single banks by up to
# 6 ps (bank 2 from 12.2 to 5.9 ps at SS in a trial of the 1.25 GHz grade), so
# each buffer takes again the size and threshold voltage that bring its bank
# nearest to the lead at SS and to the same share of the register mean at FF.
# Only the buffer's master changes; its wires are routed again with the ECO's
# other changes. A larger buffer loads the tree net above it, so a size is
# passed by where it takes the slew at its own input, or at the bank pin,
# over the clock path's limit less the ECO's slew margin and over what the
# buffer had before (a BUFx16f took its input to 73.2 ps against 72 ps in a
# trial, once the wires were extracted again). The size that the tree stage
# chose is judged alike, since that stage times no slew, and no size is kept
# whose own output is over the clock path's limit itself: an x4f kept from
# the tree reached 82.1 ps at SS at its output at a bank of vcp_compact in
# run r46, while the bank pin read under the limit on the ECO's wires.
proc clock_slew_fits {name bank_pin limit before} {
    set input [get_property [get_pins $name/A] slew_max]
    set output [get_property $bank_pin slew_max]
    set driven [get_property [get_pins $name/Y] slew_max]
    expr {$input <= max($limit, $before) && $output <= $limit && $driven <= $::env(CLOCK_SLEW_LIMIT)}
}
proc bank_clock_buffer {bank} {
    set net [[$bank findITerm clk] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no driver of [$bank getName]/clk"
}

# The bounds of each corner: those of the skew check less the guard, and at
# the top no more than the skew goal less its guard allows beside the latest
# register, since the skew check measures from the earliest bank to the
# latest register (57.7 ps at SS in r44 of vcp_compact, where the trim took
# bank 2 to 31.7 ps beside registers up to 23 ps after their mean). A size
# inside every bound is chosen by its distance from the aim; where none is,
# the size that leaves the bank least outside them is taken (in r43 the aim
# chose a bank 2 lead of vcp_1g25 of 10.5 ps at FF, 1.1 ps under the guarded
# bound, where another size was 0.7 ps over the guarded bound at SS and
# inside it at FF).
proc bank_lead_bounds {bounds latest mean} {
    lassign $bounds least most
    set guard $::env(BANK_LEAD_GUARD)
    set most [expr {min($most - $guard, $::env(BANK_SKEW_GOAL) - $::env(BANK_SKEW_GUARD) - ($latest - $mean))}]
    list [expr {$least + $guard}] $most
}
proc bank_lead_outside {value bounds} {
    lassign $bounds least most
    expr {max(0.0, $least - $value) + max(0.0, $value - $most)}
}
proc latest_arrival {pins scene} {
    set latest -1e9
    foreach pin $pins {
        set latest [expr {max($latest, [clock_pin_arrival $pin $scene])}]
    }
    return $latest
}

proc trim_bank_leads {lead} {
    set clk_pins [register_clock_pins clk]
    set mean_slow [mean_arrival $clk_pins slow]
    set mean_fast [mean_arrival $clk_pins fast]
    set lead_fast [expr {$mean_fast * $lead / $mean_slow}]
    set all_pins [concat $clk_pins [register_clock_pins axi_clk]]
    set bounds_slow [bank_lead_bounds $::env(BANK_LEAD_SLOW) [latest_arrival $all_pins slow] $mean_slow]
    set bounds_fast [bank_lead_bounds $::env(BANK_LEAD_FAST) [latest_arrival $all_pins fast] $mean_fast]
    puts [format "bank lead: bounds %.1f to %.1f ps at SS and %.1f to %.1f ps at FF" {*}$bounds_slow {*}$bounds_fast]

    set banks [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $inst : [continue]}
    }]
    set limit [expr {$::env(CLOCK_SLEW_LIMIT) * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
    set changed 0
    foreach bank $banks {
        set buffer [bank_clock_buffer $bank]
        set name [$buffer getName]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            error "[$bank getName]/clk is driven by $name, not by its own buffer"
        }
        set bank_pin [get_pins [$bank getName]/clk]
        set before [[$buffer getMaster] getName]
        set before_slew [get_property [get_pins $name/A] slew_max]
        unset_dont_touch [get_cells $name]

        set best {}
        foreach cell $::env(CTS_BANK_BUFFERS) {
            replace_cell [get_cells $name] $cell
            if {![clock_slew_fits $name $bank_pin $limit $before_slew]} continue
            set bank_slow [expr {$mean_slow - [clock_pin_arrival $bank_pin slow]}]
            set bank_fast [expr {$mean_fast - [clock_pin_arrival $bank_pin fast]}]
            set outside [expr {[bank_lead_outside $bank_slow $bounds_slow] + [bank_lead_outside $bank_fast $bounds_fast]}]
            set miss [expr {$outside > 0 ? 1000.0 + $outside : max(abs($bank_slow - $lead), abs($bank_fast - $lead_fast))}]
            if {![llength $best] || $miss < [lindex $best 0]} {
                set best [list $miss $cell $bank_slow $bank_fast]
            }
        }
        if {![llength $best]} {
            error "no bank clock buffer keeps the clock slew of [$bank getName] under [format %.1f $limit] ps"
        }
        lassign $best miss cell bank_slow bank_fast
        replace_cell [get_cells $name] $cell
        set_dont_touch [get_cells $name]
        if {$cell ne $before} { incr changed }
        puts [format "bank lead: %s through %s (%s, was %s), %.1f ps at SS and %.1f ps at FF" \
            [$bank getName] $name $cell $before $bank_slow $bank_fast]
    }
    puts [format "bank lead: %d of %d bank clock buffers resized, aim %.1f ps at SS and %.1f ps at FF" \
        $changed [llength $banks] $lead $lead_fast]
}
