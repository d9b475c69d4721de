# ==============================================================================
# load_corner.tcl: one corner of a layout for the timing checks
# ==============================================================================

proc check_fail {name message} {
    puts "$name: FAIL $message"
    exit 1
}

foreach variable {CHECK_NAME CHECK_SCRATCH CHECK_DEF CHECK_CORNER TECH_LEF CELL_LEFS LIBS_SLOW LIBS_FAST SDC_FUNC PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL $variable is not set"
        exit 1
    }
}
set check_name $::env(CHECK_NAME)
set corner     $::env(CHECK_CORNER)
switch $corner {
    slow    { set corner_libs $::env(LIBS_SLOW) }
    fast    { set corner_libs $::env(LIBS_FAST) }
    default { check_fail $check_name "unknown corner $corner" }
}
foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $corner_libs $::env(CHECK_DEF) $::env(SDC_FUNC)] {
    if {![file readable $file]} { check_fail $check_name "cannot read $file" }
}

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    check_fail $check_name "no instances in $::env(CHECK_DEF)"
}

# ------------------------------------------------------------------------------
# Clock tree present
# ------------------------------------------------------------------------------

# A port that still drives hundreds of clock pins has no tree yet.
set tree_built 1
foreach port {clk axi_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { check_fail $check_name "no $port port net" }
    set sinks [llength [[$bterm getNet] getITerms]]
    if {$sinks > 64} { set tree_built 0 }
    set port_sinks($port) $sinks
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} { check_fail $check_name "cannot read $::env(CHECK_SPEF)" }
    read_spef $::env(CHECK_SPEF)
    set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
    # The extractor's result reaches the timer only through a SPEF.
    set spef [file join $::env(CHECK_SCRATCH) ${check_name}_$corner.spef]
    file mkdir $::env(CHECK_SCRATCH)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port delays take their reference register from the clock arrivals at
# the time the SDC is read, so the parasitics come first, as in sign-off.
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FUNC)

puts [format "read %s at the %s corner: %d instances, clock tree %s, parasitics %s" \
    $::env(CHECK_DEF) $corner [llength [$block getInsts]] \
    [expr {$tree_built ? "built (propagated clocks)" : "absent (ideal clocks)"}] $parasitics]
