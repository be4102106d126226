# ====================================================================
# pre_detail_route.tcl
# Fill cells ahead of detailed routing
# ====================================================================

# The fillers go in before the wires, so that the router sees them
filler_placement $::env(FILL_CELLS)
check_placement
