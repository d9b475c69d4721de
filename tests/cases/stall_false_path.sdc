# ==============================================================================
# stall_false_path.sdc: functional constraints with the stall cut
# ==============================================================================

source constraints/vcp_func.sdc

# Deliberately wrong: the register that starts the global stall is cut from
# timing, which the stall and broadcast report must refuse.
set_false_path -from [get_cells u_writeback.wb_valid*]
