# ==============================================================================
# views_window_metal.tcl: final layout with block metal the abstract hides
# ==============================================================================

read_db $::env(CASE_DB)

# Deliberately wrong: a VSS shape on M7 in the lane of ld_ready[7], beyond
# the pin's inner end, and a VSS shape on M5 two tracks wide under the
# window obstruction beside ld_valid
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet VSS]
foreach pin {ld_ready[7] ld_valid} {
    if {[$block findBTerm $pin] eq "NULL"} {
        puts "views case: no pin $pin in $::env(CASE_DB)"
        exit 1
    }
}
set swire [odb::dbSWire_create $net ROUTED]
foreach {layer x0 y0 x1 y1} {
    M7 39.424 0.09  39.456 0.13
    M5 39.216 0.1   39.264 0.17
} {
    odb::dbSBox_create $swire [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}
puts "views case: 2 VSS shapes added at the south edge"

write_db $::env(CASE_OUT)
