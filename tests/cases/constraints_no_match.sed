# ==============================================================================
# constraints_no_match.sed: common constraints with a misspelt port group
# ==============================================================================

# Deliberately wrong: the load of the memory outputs names the store data
# ports misspelt, so it matches nothing.
s/^set_load  4.0 \[get_ports {ld_\* st_\*} -filter "direction == output"\]$/set_load  4.0 [get_ports {ld_* st_dta*} -filter "direction == output"]/
