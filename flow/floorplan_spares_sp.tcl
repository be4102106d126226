# ====================================================================
# floorplan_spares_sp.tcl
# Spare clock gates held through the floorplan step
# ====================================================================

# The spare clock gates drive nothing until the tree hook moves the spare
# flops onto them, so the floorplan step would remove them and their
# enable registers as dead logic.
set spare_gates [get_cells {u_spare_clock_gate.u_cell u_spare_aclk_gate.u_cell}]
if {[llength $spare_gates] != 2} {
  error "floorplan_spares_sp: [llength $spare_gates] spare clock gates found, not 2"
}
set_dont_touch $spare_gates
