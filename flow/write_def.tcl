# ==============================================================================
# write_def.tcl: DEF of a saved stage database
# ==============================================================================

source flow/load.tcl
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
