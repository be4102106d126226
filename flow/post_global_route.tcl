# ====================================================================
# post_global_route.tcl
# Clock roots tuned again on the global routes
# ====================================================================

# The placement estimate prices the long wires of the clk tree higher
# than the routes do, so after global routing the clk registers arrive
# about 0.1 ns earlier while the short aclk tree barely moves. The delay
# chains at the roots are tuned again here, and hold is repaired after.
source [file join [file dirname [info script]] clock_balance.tcl]

proc route_edit {change} {
  global_route -start_incremental
  {*}$change
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

collect_sinks
balance_sram route_edit
balance_aclk route_edit
report_balance

# ====================================================================
# Repair after the change
# ====================================================================

global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The flow wrote its guides before this hook, and the congestion map
# reads them
write_guides $::env(RESULTS_DIR)/route.guide
