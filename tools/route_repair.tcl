# ==============================================================================
# route_repair.tcl: setup repair on global routes, failing paths alone
# ==============================================================================

# Where any end fails, the repair on global routes otherwise sizes every cell
# together, for slack and area, and most of what it changes lies on paths
# that met (RSZ-9969). In r44 of vcp_compact one clock gate enable 10.2 ps
# short on the global routes took 9,952 cells to other sizes or threshold
# voltages (1,512 up, 7,912 to another threshold voltage), where vcp, with no
# failing end there, changed none; extracted wires read setup some 20 ps
# better than the global routes, and the ECO repairs setup to its floor on
# them. -few_cells keeps the repair to the cells of the failing paths.
repair_timing -setup -skip_pin_swap -few_cells
