# ==============================================================================
# setup_floor_whatif.tcl: trials at the ECO's setup floor
# ==============================================================================

# A trial in the timer alone on the ECO's database and extraction, which
# writes no database. The setup repair runs as the ECO runs it, and then
# again with the sizing area limit lifted and the cells west of the west bank
# column held instead, as the ECO's hold repair holds them. Last, every clock
# gate whose enable is under the floor becomes its SLVT variant, which the
# repair does not do itself; the variants share footprint and pins, so the
# wires stay valid. Changed nets are timed on estimates.

source flow/load.tcl

foreach variable {WHATIF_DB WHATIF_SPEF SETUP_FLOOR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "setup_floor_whatif: FAIL $variable is not set"
        exit 1
    }
}
foreach file [list $::env(WHATIF_DB) $::env(WHATIF_SPEF)] {
    if {![file readable $file]} {
        puts "setup_floor_whatif: FAIL cannot read $file"
        exit 1
    }
}

read_db $::env(WHATIF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_modes $::env(WHATIF_SPEF)
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(ECO_FLOP_VARIANTS)
source flow/route_reserves.tcl
global_route -start_incremental

set block [ord::get_db_block]
set floor $::env(SETUP_FLOOR)
set watched {u_regfile.g_entry[0].u_gate.u_cell/ENA u_regfile.g_entry[1].u_gate.u_cell/ENA}

proc masters {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

proc report_step {step before} {
    set after [masters]
    set resized 0
    set added 0
    set area 0.0
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne $master} {
            incr resized
        }
    }
    set slacks [lmap pin $::watched {
        format "%.1f" [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0] slack]
    }]
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    set reference [lindex [at_mean_arrival clk] end]
    puts [format "whatif %s: worst setup %.1f ps (%s), hold %.1f ps, g_entry 0 and 1 enables %s ps; %d cells resized, %d added; port reference %s, late %.1f ps at SS" \
        $step [worst_slack -max] [get_full_name [get_property $worst endpoint]] [worst_slack -min] [join $slacks " and "] \
        $resized $added [get_full_name $reference] [get_property $reference arrival_max_rise]]
}

# ------------------------------------------------------------------------------
# The ECO's setup repair as it stands
# ------------------------------------------------------------------------------

set original [masters]
report_step layout $original

set_opt_config -limit_sizing_area 1.0
repair_timing -setup -skip_pin_swap -setup_margin $floor
report_step area_kept $original

# ------------------------------------------------------------------------------
# Cells allowed to grow, west cells held
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && [[$inst getBBox] xMax] <= $::env(BANK_WEST) * [$block getDbUnitsPerMicron]} {
        $inst setDoNotTouch 1
    }
}
reset_opt_config -limit_sizing_area
repair_timing -setup -skip_pin_swap -setup_margin $floor
report_step area_free $original

# ------------------------------------------------------------------------------
# Clock gates under the floor as SLVT
# ------------------------------------------------------------------------------

# The registers behind a swapped gate are clocked earlier, which moves the
# clock mean, so the constraints are read again for their reference register.
set swapped {}
foreach inst [get_cells -quiet * -filter "ref_name =~ ICGx1_ASAP7_75t_*"] {
    if {[get_property $inst ref_name] eq "ICGx1_ASAP7_75t_SL"} continue
    set enable [get_pins [get_full_name $inst]/ENA]
    set ends [find_timing_paths -to $enable -path_delay max]
    if {[llength $ends] && [get_property [lindex $ends 0] slack] < $floor} {
        lappend swapped [get_full_name $inst]
    }
}
foreach name $swapped {
    replace_cell [get_cells $name] ICGx1_ASAP7_75t_SL
    puts "whatif gate: $name to ICGx1_ASAP7_75t_SL"
}
read_sdc $::env(SDC_FUNC)
report_step gate_vt $original

puts "setup_floor_whatif: done"
