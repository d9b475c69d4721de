# ==============================================================================
# write_netlist.tcl: logical netlist of a layout DEF
# ==============================================================================

foreach variable {NETLIST_DEF NETLIST_FILE TECH_LEF CELL_LEFS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "write_netlist: FAIL $variable is not set"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decap have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: wrote $::env(NETLIST_FILE) from $::env(NETLIST_DEF)"
