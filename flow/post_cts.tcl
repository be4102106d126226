# ====================================================================
# post_cts.tcl
# SRAM branch, aclk delay and timing repair
# ====================================================================

set block [ord::get_db_block]

# ====================================================================
# Constraints on the built tree
# ====================================================================

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# ====================================================================
# SRAM branch
# ====================================================================

# The SRAM clock pins hang on a tree of their own. Its root buffer takes
# the clock from the port's net beside the register tree's root, so the
# branch leaves the tree at its root.
set clock_port_net [[$block findBTerm clk] getNet]
set register_roots [input_loads $clock_port_net]
if {[llength $register_roots] != 1} {
  error "the clk port's net drives [llength $register_roots] cells after the tree, expected its root alone"
}
set register_root [lindex $register_roots 0]
set root_inst     [$register_root getInst]

set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
foreach pair $::sram_clock_pins {
  lassign $pair name pin
  [[$block findInst $name] findITerm $pin] connect $sram_net
}

# The tree builder may root the register tree on an inverter. The branch
# root then takes the buffer of the same drive, so that the SRAM pins see
# the clock's own edge.
set root_master [$root_inst getMaster]
if {[string match sg13g2_inv_* [$root_master getName]]} {
  set root_master [[ord::get_db] findMaster [string map {_inv_ _buf_} [$root_master getName]]]
}
puts "post_cts: SRAM branch root [$root_master getName], register tree root [[$root_inst getMaster] getName]"
set sram_root [odb::dbInst_create $block $root_master sram_clock_root]
[$sram_root findITerm [[$register_root getMTerm] getName]] connect $clock_port_net
foreach iterm [$sram_root getITerms] {
  if {[$iterm isOutputSignal]} { $iterm connect $sram_net }
}
$sram_root setLocation {*}[$root_inst getLocation]
$sram_root setPlacementStatus PLACED

set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : "-sink_clustering_size $::env(CTS_CLUSTER_SIZE)"}]
clock_tree_synthesis {*}$tree_args -clk_nets sram_clock
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ====================================================================
# Delay at the roots
# ====================================================================

# Aimed with the placement estimate, and tuned again on the global routes
proc placement_edit {change} {
  {*}$change
  estimate_parasitics -placement
}

collect_sinks
balance_sram placement_edit
balance_aclk placement_edit
report_balance

# ====================================================================
# Repair and legalize
# ====================================================================

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
