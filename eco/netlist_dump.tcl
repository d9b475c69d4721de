# ==============================================================================
# netlist_dump.tcl: instances, pins and nets of a database as text
# ==============================================================================

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

# Ports
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}

# Instances and their signal pins
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out "inst [$inst getName] [$master getName] [$master getType]"
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        puts $out "pin [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    incr count
}
close $out
puts "netlist_dump: PASS $count instances written to $::env(DUMP_FILE)"
