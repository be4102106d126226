# ====================================================================
# check_floorplan.tcl
# Structural checks of the placed block
# ====================================================================

# Settings come from the environment, as scripts/checks.mk sets them.

set max_utilization 0.60
set top_layer_name  Metal5
set macro_grid_um   0.005
set clk_chains      7
set port_edges {
  feat_*   W
  res_*    E
  irq      E
  axi_*    N
  aclk     N
  aresetn  N
  scan_*   S
  clk      S
  rst_n    S
}

set failures 0
proc report {group ok text {items {}}} {
  if { $ok } {
    puts [format "PASS  %-12s %s" $group $text]
    return
  }
  incr ::failures
  puts [format "FAIL  %-12s %s" $group $text]
  foreach item [lrange $items 0 19] {
    puts "        $item"
  }
  if { [llength $items] > 20 } {
    puts "        ... [expr { [llength $items] - 20 }] more"
  }
}

proc um {dbu} {
  return [format %.3f [expr { $dbu / double($::dbu_per_um) }]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc box {object} {
  set rect [$object getBBox]
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Netlist tracing
proc driver {net} {
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  return ""
}

proc is_port {object} {
  return [string match "*dbBTerm*" $object]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] == $direction } {
      lappend pins $iterm
    }
  }
  return $pins
}

# The input of a buffer or inverter, else empty
proc pass_input {inst} {
  set inputs [signal_pins $inst INPUT]
  if { [llength $inputs] == 1 && [llength [signal_pins $inst OUTPUT]] == 1 &&
       ![[$inst getMaster] isSequential] } {
    return [lindex $inputs 0]
  }
  return ""
}

# First driver that is not a buffer or inverter: an iterm, a bterm or empty
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [driver $net]
    if { $source == "" || [is_port $source] } {
      return $source
    }
    set input [pass_input [$source getInst]]
    if { $input == "" } {
      return $source
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [source_of $net]
    if { $source == "" } {
      return ""
    }
    if { [is_port $source] } {
      return [$source getName]
    }
    set cell [$source getInst]
    if { [$cell findITerm GCLK] == "NULL" } {
      return ""
    }
    set net [[$cell findITerm CLK] getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr { [$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL" }]
}

proc is_constant_one {net} {
  set source [source_of $net]
  return [expr { $source != "" && ![is_port $source] &&
                 [string match "sg13g2_tiehi*" [[[$source getInst] getMaster] getName]] }]
}

# Input pins reached from a net through buffers and inverters
proc loads_of {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [pass_input $inst] != "" } {
        lappend nets [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

# ====================================================================
# Database
# ====================================================================

if { ![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)] } {
  puts "FAIL  database     CHECK_DB is not set or names no file"
  exit 2
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu_per_um [$tech getDbUnitsPerMicron]
puts "check_floorplan: $::env(CHECK_DB)"

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die [$block getDieArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set placed_macros [lmap macro $macros { expr { [$macro isPlaced] ? $macro : [continue] } }]

# ====================================================================
# Utilization
# ====================================================================

# Fill cells are left out, so that a routed database reads as placed
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_SPACER" } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { $cell_area / $core_area }]
report utilization [expr { $utilization <= $max_utilization }] \
  [format "%.1f%% of the core (%.0f of %.0f um2), limit %.0f%%" [expr { 100 * $utilization }] \
    [expr { $cell_area / $dbu_per_um / $dbu_per_um }] [expr { $core_area / $dbu_per_um / $dbu_per_um }] \
    [expr { 100 * $max_utilization }]]

# ====================================================================
# Macros
# ====================================================================

if { [info exists ::env(MACRO_PLACE_HALO)] && [llength $::env(MACRO_PLACE_HALO)] > 0 } {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  if { $halo_y == "" } {
    set halo_y $halo_x
  }
} else {
  set halo_x 40
  set halo_y 40
}
set grid [expr { round($macro_grid_um * $dbu_per_um) }]

# Placement, core, grid and overlap
set problems {}
foreach macro $macros {
  set name [$macro getName]
  set bbox [box $macro]
  lassign $bbox x0 y0 x1 y1
  if { ![$macro isPlaced] } {
    lappend problems "$name is not placed"
    continue
  }
  lassign $core_box cx0 cy0 cx1 cy1
  if { $x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1 } {
    lappend problems "$name ([um $x0] [um $y0] [um $x1] [um $y1]) leaves the core"
  }
  if { $x0 % $grid || $y0 % $grid } {
    lappend problems "$name at ([um $x0] [um $y0]) is off the $macro_grid_um um grid"
  }
}
for {set i 0} {$i < [llength $placed_macros]} {incr i} {
  for {set j [expr { $i + 1 }]} {$j < [llength $placed_macros]} {incr j} {
    set a [lindex $placed_macros $i]
    set b [lindex $placed_macros $j]
    if { [overlap [box $a] [box $b]] } {
      lappend problems "[$a getName] overlaps [$b getName]"
    }
  }
}
report macros [expr { [llength $problems] == 0 }] \
  "[llength $macros] macros: placed, inside the core, on the $macro_grid_um um grid, apart" $problems

# Pin side of each macro, from its signal pins
set pin_side [dict create]
foreach macro $placed_macros {
  lassign [box $macro] x0 y0 x1 y1
  set px0 $x1
  set py0 $y1
  set px1 $x0
  set py1 $y0
  foreach iterm [signal_pins $macro INPUT] {
    lassign [box $iterm] ix0 iy0 ix1 iy1
    set px0 [expr { min($px0, $ix0) }]
    set py0 [expr { min($py0, $iy0) }]
    set px1 [expr { max($px1, $ix1) }]
    set py1 [expr { max($py1, $iy1) }]
  }
  set distances [list S [expr { $py0 - $y0 }] N [expr { $y1 - $py1 }] W [expr { $px0 - $x0 }] E [expr { $x1 - $px1 }]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  dict set pin_side $macro $side
}

# Halos: no standard cell in any halo, no macro in the halo of a pin edge
proc halo_box {bbox side hx hy} {
  lassign $bbox x0 y0 x1 y1
  switch $side {
    S { return [list $x0 [expr { $y0 - $hy }] $x1 $y0] }
    N { return [list $x0 $y1 $x1 [expr { $y1 + $hy }]] }
    W { return [list [expr { $x0 - $hx }] $y0 $x0 $y1] }
    E { return [list $x1 $y0 [expr { $x1 + $hx }] $y1] }
    all { return [list [expr { $x0 - $hx }] [expr { $y0 - $hy }] [expr { $x1 + $hx }] [expr { $y1 + $hy }]] }
  }
}

set cell_boxes {}
foreach cell $cells {
  if { [$cell isPlaced] } {
    lappend cell_boxes [$cell getName] [box $cell]
  }
}

set problems {}
foreach macro $placed_macros {
  set halo [$macro getHalo]
  if { $halo != "NULL" } {
    set hx [expr { max([$halo xMin], [$halo xMax]) }]
    set hy [expr { max([$halo yMin], [$halo yMax]) }]
  } else {
    set hx [expr { round($halo_x * $dbu_per_um) }]
    set hy [expr { round($halo_y * $dbu_per_um) }]
  }
  set around [halo_box [box $macro] all $hx $hy]
  foreach {name cell_box} $cell_boxes {
    if { [overlap $cell_box $around] } {
      lappend problems "$name in the halo of [$macro getName]"
    }
  }
  set channel [halo_box [box $macro] [dict get $pin_side $macro] $hx $hy]
  foreach other $placed_macros {
    if { $other != $macro && [overlap [box $other] $channel] } {
      lappend problems "[$other getName] in the pin-side halo of [$macro getName]"
    }
  }
}
report halos [expr { [llength $problems] == 0 }] \
  "halos of $halo_x x $halo_y um (unless the macro has its own): no cell, no macro on the pin side" \
  $problems

# Orientation: the pin edge faces the core's middle, or the pin edge of
# the facing macro across their channel
proc facing {a b side_a side_b} {
  set opposite [dict create N S S N E W W E]
  if { $side_b != [dict get $opposite $side_a] } {
    return 0
  }
  lassign [box $a] ax0 ay0 ax1 ay1
  lassign [box $b] bx0 by0 bx1 by1
  switch $side_a {
    S { return [expr { $by1 <= $ay0 && $bx0 < $ax1 && $ax0 < $bx1 }] }
    N { return [expr { $by0 >= $ay1 && $bx0 < $ax1 && $ax0 < $bx1 }] }
    W { return [expr { $bx1 <= $ax0 && $by0 < $ay1 && $ay0 < $by1 }] }
    E { return [expr { $bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1 }] }
  }
}

set problems {}
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach macro $placed_macros {
  set side [dict get $pin_side $macro]
  lassign [box $macro] x0 y0 x1 y1
  set to_middle [switch $side {
    S { expr { $y0 > $middle_y } }
    N { expr { $y1 < $middle_y } }
    W { expr { $x0 > $middle_x } }
    E { expr { $x1 < $middle_x } }
  }]
  set paired 0
  foreach other $placed_macros {
    if { $other != $macro && [facing $macro $other $side [dict get $pin_side $other]] } {
      set paired 1
    }
  }
  if { !$to_middle && !$paired } {
    lappend problems "[$macro getName] ([$macro getOrient]) has its pins on the $side edge, away from the logic"
  }
}
report orientation [expr { [llength $problems] == 0 }] \
  "pin edges face the logic or a facing macro" $problems

# ====================================================================
# Ports and layers
# ====================================================================

if { ![info exists ::env(MAX_ROUTING_LAYER)] } {
  report layers 0 "MAX_ROUTING_LAYER is not set"
  set top_level 0
} else {
  set top_level [[$tech findLayer $top_layer_name] getRoutingLevel]
  set flow_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set flow_level [expr { $flow_layer == "NULL" ? 0 : [$flow_layer getRoutingLevel] }]
  set block_level [$block getMaxRoutingLayer]
  set problems {}
  if { $flow_level != $top_level } {
    lappend problems "the flow's MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
  }
  if { $block_level > $top_level } {
    lappend problems "the database's top routing level is $block_level"
  }
  set guides 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach guide [$net getGuides] {
      incr guides
      if { [[$guide getLayer] getRoutingLevel] > $top_level } {
        lappend problems "route guide of [$net getName] on [[$guide getLayer] getName]"
      }
    }
  }
  report layers [expr { [llength $problems] == 0 }] \
    "flow and database up to $top_layer_name, $guides route guides" $problems
}

set problems {}
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr ports
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $port_edges {
    if { [string match $pattern $name] } {
      set expected $edge
      break
    }
  }
  if { $expected == "" } {
    lappend problems "$name has no edge in the interface"
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      incr shapes
      set edge ""
      if { [$shape xMin] <= [$die xMin] } { set edge W }
      if { [$shape xMax] >= [$die xMax] } { set edge E }
      if { [$shape yMin] <= [$die yMin] } { set edge S }
      if { [$shape yMax] >= [$die yMax] } { set edge N }
      if { $edge != $expected } {
        lappend problems "$name on edge '$edge', expected $expected"
      }
      set layer [$shape getTechLayer]
      if { $top_level > 0 && [$layer getRoutingLevel] > $top_level } {
        lappend problems "$name on [$layer getName]"
      }
    }
  }
  if { $shapes == 0 } {
    lappend problems "$name is not placed"
  }
}
report ports [expr { [llength $problems] == 0 }] "$ports ports, each on its interface's edge" $problems

# ====================================================================
# Scan chains
# ====================================================================

set scan_flops [dict create]
foreach cell $cells {
  if { [is_scan_flop $cell] } {
    dict set scan_flops $cell [clock_root $cell]
  }
}

# A chain ends on a synchronizer's first stage if its last Q feeds only
# the D of one flip-flop on its own clock, and its D comes from a
# constant, a port or the other clock.
proc first_stage {flop} {
  set functional {}
  foreach load [loads_of [[$flop findITerm Q] getNet]] {
    if { [is_port $load] } {
      continue
    }
    if { [[$load getMTerm] getName] == "SCD" } {
      continue
    }
    set to_scan_out 0
    foreach output [signal_pins [$load getInst] OUTPUT] {
      foreach next [loads_of [$output getNet]] {
        if { [is_port $next] && [string match "scan_out*" [$next getName]] } {
          set to_scan_out 1
        }
      }
    }
    if { !$to_scan_out } {
      lappend functional $load
    }
  }
  if { [llength $functional] != 1 } {
    return 0
  }
  set load [lindex $functional 0]
  set second [$load getInst]
  if { [[$load getMTerm] getName] != "D" || ![dict exists $::scan_flops $second] ||
       [dict get $::scan_flops $second] != [dict get $::scan_flops $flop] } {
    return 0
  }
  set source [source_of [[$flop findITerm D] getNet]]
  if { $source == "" || [is_port $source] } {
    return 1
  }
  set inst [$source getInst]
  return [expr { [string match "sg13g2_tie*" [[$inst getMaster] getName]] ||
                 ([dict exists $::scan_flops $inst] && [dict get $::scan_flops $inst] != [dict get $::scan_flops $flop]) }]
}

set problems {}
set chains {}
set on_chain [dict create]
for {set index 0} {$index < $clk_chains + 1} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    lappend problems "chain $index: scan_in or scan_out port missing"
    continue
  }

  # Last flip-flop, behind scan_out and an AND with scan_mode
  set source [source_of [$out_port getNet]]
  set last ""
  if { $source != "" && ![is_port $source] } {
    set inst [$source getInst]
    if { [is_scan_flop $inst] && [[$source getMTerm] getName] == "Q" } {
      set last $inst
    } elseif { [string match "sg13g2_and2_*" [[$inst getMaster] getName]] } {
      set mode [source_of [[$inst findITerm B] getNet]]
      set data [source_of [[$inst findITerm A] getNet]]
      if { $mode != "" && [is_port $mode] && [$mode getName] == "scan_mode" &&
           $data != "" && ![is_port $data] && [is_scan_flop [$data getInst]] } {
        set last [$data getInst]
      }
    }
  }
  if { $last == "" } {
    lappend problems "chain $index: scan_out\[$index\] is not driven by a scan flip-flop"
    continue
  }

  # Forward from scan_in
  set order {}
  set net [$in_port getNet]
  set broken ""
  while { 1 } {
    set next {}
    foreach load [loads_of $net] {
      if { ![is_port $load] && [[$load getMTerm] getName] == "SCD" } {
        lappend next [$load getInst]
      }
    }
    if { [llength $next] != 1 } {
      set broken "[llength $next] SCD pins after [expr { [llength $order] ? [[lindex $order end] getName] : "scan_in" }]"
      break
    }
    set flop [lindex $next 0]
    if { [dict exists $on_chain $flop] } {
      set broken "[$flop getName] already on chain [dict get $on_chain $flop]"
      break
    }
    dict set on_chain $flop $index
    lappend order $flop
    if { $flop == $last } {
      break
    }
    set net [[$flop findITerm Q] getNet]
  }
  if { $broken != "" } {
    lappend problems "chain $index: broken, $broken"
    continue
  }

  set clocks [lsort -unique [lmap flop $order { dict get $scan_flops $flop }]]
  if { [llength $clocks] != 1 } {
    lappend problems "chain $index: flip-flops on clocks $clocks"
  }
  if { [first_stage $last] } {
    lappend problems "chain $index: ends on the synchronizer stage [$last getName]"
  }
  lappend chains [list $index [lindex $clocks 0] [llength $order] \
    [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [$last getName]]]
}

set clk_lengths {}
set aclk_count 0
foreach chain $chains {
  lassign $chain index clock length
  puts [format "        chain %d  %-4s %6d" $index $clock $length]
  switch $clock {
    clk { lappend clk_lengths $length }
    aclk { incr aclk_count }
  }
}
if { [llength $clk_lengths] != $clk_chains || $aclk_count != 1 } {
  lappend problems "[llength $clk_lengths] chains on clk and $aclk_count on aclk, expected $clk_chains and 1"
}
if { [llength $clk_lengths] > 0 &&
     [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1 } {
  lappend problems "clk chain lengths $clk_lengths differ by more than one"
}
foreach flop [dict keys $scan_flops] {
  if { ![dict exists $on_chain $flop] } {
    lappend problems "[$flop getName] is on no chain"
  }
}
foreach flop [dict keys $scan_flops] {
  set enable [source_of [[$flop findITerm SCE] getNet]]
  if { $enable == "" || ![is_port $enable] || [$enable getName] != "scan_en" } {
    lappend problems "SCE of [$flop getName] is not driven from scan_en"
  }
}

# Chain report written by the stitcher, if given
if { [info exists ::env(SCAN_CHAIN_REPORT)] } {
  if { ![file exists $::env(SCAN_CHAIN_REPORT)] } {
    lappend problems "chain report $::env(SCAN_CHAIN_REPORT) not found"
  } else {
    set channel [open $::env(SCAN_CHAIN_REPORT)]
    set listed {}
    foreach line [split [read $channel] \n] {
      if { [string trim $line] != "" && ![string match "#*" $line] } {
        lappend listed [lrange [regexp -all -inline {\S+} $line] 0 4]
      }
    }
    close $channel
    if { $listed != $chains } {
      lappend problems "the chain report differs from the netlist"
    }
  }
}
report scan [expr { [llength $problems] == 0 }] \
  "[llength $chains] chains traced, [dict size $on_chain] of [dict size $scan_flops] scan flip-flops on them" $problems

# ====================================================================
# Registers into macro pins
# ====================================================================

# Every register that drives a macro input, directly or through buffers,
# must have its asynchronous reset tied inactive.
set problems {}
set drivers [dict create]
foreach macro $macros {
  foreach iterm [signal_pins $macro INPUT] {
    set source [source_of [$iterm getNet]]
    if { $source == "" || [is_port $source] } {
      continue
    }
    set inst [$source getInst]
    if { [[$inst getMaster] isSequential] } {
      dict lappend drivers $inst "[$macro getName]/[[$iterm getMTerm] getName]"
    }
  }
}
dict for {register pins} $drivers {
  foreach pin {RESET_B SET_B} {
    set iterm [$register findITerm $pin]
    if { $iterm != "NULL" && ![is_constant_one [$iterm getNet]] } {
      set net [$iterm getNet]
      lappend problems "[$register getName]/$pin on [expr { $net == "NULL" ? "no net" : [$net getName] }]\
        drives [lindex $pins 0] and [expr { [llength $pins] - 1 }] more"
    }
  }
}
report macro_reset [expr { [llength $problems] == 0 }] \
  "[dict size $drivers] registers drive macro inputs, resets tied inactive" $problems

# ====================================================================
# Result
# ====================================================================

if { $failures > 0 } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
