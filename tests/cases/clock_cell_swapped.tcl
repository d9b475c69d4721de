# ==============================================================================
# clock_cell_swapped.tcl: one clock tree cell given a slower master
# ==============================================================================

# Deliberately wrong: the cell that drives CASE_PIN, or the one cell behind
# the port CASE_PORT, becomes a CASE_CELL. The routed wires stay as they
# are, so the check extracts the same nets with a slower cell on them.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]

proc case_fail {message} {
    puts "clock_cell_swapped: FAIL $message"
    exit 1
}

# Cell to swap
if {[info exists ::env(CASE_PORT)]} {
    set bterm [$block findBTerm $::env(CASE_PORT)]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { case_fail "no net at the port $::env(CASE_PORT)" }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { case_fail "$::env(CASE_PORT) drives [llength $loads] pins, not one cell" }
    set cell [[lindex $loads 0] getInst]
} else {
    set separator [string last / $::env(CASE_PIN)]
    set sink [$block findInst [string range $::env(CASE_PIN) 0 [expr {$separator - 1}]]]
    if {$sink eq "NULL"} { case_fail "no instance for $::env(CASE_PIN)" }
    set pin [$sink findITerm [string range $::env(CASE_PIN) [expr {$separator + 1}] end]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { case_fail "$::env(CASE_PIN) is not connected" }
    set cell ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
    }
    if {$cell eq ""} { case_fail "no cell drives $::env(CASE_PIN)" }
}

# Swap and write
set master [[ord::get_db] findMaster $::env(CASE_CELL)]
if {$master eq "NULL"} { case_fail "no cell $::env(CASE_CELL) in the libraries" }
set old [[$cell getMaster] getName]
if {![$cell swapMaster $master]} { case_fail "[$cell getName] ($old) cannot take $::env(CASE_CELL)" }
puts "clock_cell_swapped: [$cell getName] from $old to $::env(CASE_CELL)"
write_def $::env(CASE_OUT)
