# ====================================================================
# post_cts_150.tcl
# Gated SRAM branch with its gate at the branch's tree
# ====================================================================

# In the final revision the timing repair of the base hook removed the
# buffer that the pre-tree hook had put on scan_in[7], which left the port
# wired straight to a scan flip-flop. The port buffers are therefore held
# against removal and resizing before the repairs run.
set port_buffers [get_cells port_buffer*]
if {[llength $port_buffers] == 0} {
  error "post_cts_150: no port buffer found"
}
set_dont_touch $port_buffers
puts "post_cts_150: [llength $port_buffers] port buffers held"

source [file join [file dirname [info script]] post_cts.tcl]

# ====================================================================
# Engine gate on the SRAM branch
# ====================================================================

# The SRAM branch leaves the tree at its root, so the engine gate is
# repeated on it: a second cell with the engine gate's enable and test
# enable, between the branch's root buffer and its tree. It stands beside
# the first buffer of the branch's tree, so that the root buffer drives
# the long wire from the port. At the root buffer, as in the 120 MHz
# layout, the gate's weak output took 0.5 ns to reach the branch's tree,
# which the register tree then had to wait for to keep the 1.5 ns lead.
# The branch's lead and the aclk tree's delay, which follows the register
# mean, are then tuned again and the timing repaired.
set sram_root [$block findInst sram_clock_root]
foreach iterm [$sram_root getITerms] {
  if {[$iterm isOutputSignal]} { set sram_out $iterm }
}
set sram_net [$sram_out getNet]

set sram_gate  [odb::dbInst_create $block [$::engine_gate getMaster] sram_clock_gate]
set gate_input [odb::dbNet_create $block sram_clock_ungated]
$gate_input setSigType CLOCK
$sram_out disconnect
$sram_out connect $gate_input
[$sram_gate findITerm CLK] connect $gate_input
[$sram_gate findITerm GCLK] connect $sram_net
foreach pin {GATE SCE} {
  [$sram_gate findITerm $pin] connect [[$::engine_gate findITerm $pin] getNet]
}
set branch_roots [input_loads $sram_net]
if {[llength $branch_roots] != 1} {
  error "post_cts_150: the SRAM branch's net drives [llength $branch_roots] cells, expected its tree's root alone"
}
set branch_root [[lindex $branch_roots 0] getInst]
$sram_gate setLocation {*}[$branch_root getLocation]
$sram_gate setPlacementStatus PLACED
detailed_placement
puts "post_cts_150: [$sram_gate getName] between sram_clock_root and [$sram_net getName], beside [$branch_root getName]"

estimate_parasitics -placement
balance_sram placement_edit
balance_aclk placement_edit
report_balance

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
