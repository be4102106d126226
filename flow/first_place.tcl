# ====================================================================
# first_place.tcl
# First global placement, spare cells, then scan chain stitching
# ====================================================================

# The pins come placed from the floorplan, so the flow makes no placement
# before its timing-driven one. Chains are stitched by location, which
# needs a placement of the flops first.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Spare cells for metal-only ECOs, placed by the first placement and
# fixed before the stitch, which chains their flops with the others
source [file join [file dirname [info script]] spare_cells.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]

# The stitch adds gates after the power grid was built
global_connect
