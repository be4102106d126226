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

# ====================================================================
# Capture branches
# ====================================================================

# The SRAM reads need their lead only at the capture registers. Behind
# the register tree's root it would move every register, and the feature
# ports, whose budget counts from the register mean with the derates on
# its whole insertion delay, missed setup by 0.046 ns at sign-off with a
# 2.5 ns mean. The register tree therefore keeps its own insertion delay,
# the SRAM branch is tuned to a small lead on the register mean, and the
# two clock gates of the capture registers get buffers at their clock
# inputs until their registers' mean leads the SRAM pins by the capture
# lead.
proc capture_lead {registers} {
  expr {[mean_arrival $registers clk $::balance_corner] - [mean_arrival $::sram_pins clk $::balance_corner]}
}

foreach {gate_name pattern} $::env(CAPTURE_CLOCK_BRANCHES) {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "post_cts_150: capture clock gate $gate_name not found"
  }
  set registers {}
  foreach pin $::clk_pins {
    if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} { lappend registers $pin }
  }
  if {[llength $registers] == 0} {
    error "post_cts_150: no register matches $pattern"
  }

  set dbu      [$block getDbUnitsPerMicron]
  set location [lmap value [$gate getLocation] { expr {double($value) / $dbu} }]
  set pads 0
  while {[capture_lead $registers] < $::env(CAPTURE_CLOCK_LEAD) - 0.04} {
    insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins $gate_name/CLK] \
      -buffer_name capture_clock_delay -net_name capture_clock_delay -location $location
    estimate_parasitics -placement
    if {[incr pads] > 20} { error "post_cts_150: 20 buffers left $gate_name short of its lead" }
  }
  puts [format "post_cts_150: %d buffers before %s, %d registers %.3f ns ahead of the SRAM pins" \
    $pads $gate_name [llength $registers] [capture_lead $registers]]
}
detailed_placement

balance_aclk placement_edit
report_balance

# ====================================================================
# Hold margin at the SRAM inputs
# ====================================================================

# Sign-off's extraction at the fast corner read up to 55 ps less hold
# slack at the SRAM data pins than the flow's. The flow's sessions give
# the SRAM clock pins that much more hold uncertainty, which the sign-off
# constraints do not have.
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $::sram_pins

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
