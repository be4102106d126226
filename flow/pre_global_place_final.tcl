# ====================================================================
# pre_global_place_final.tcl
# Room round the descriptor table
# ====================================================================

# DESC_C adds 144 flip-flops to the descriptor table of the register
# file, whose 16 entries are all read through the layer select. At the
# base density its registers packed above the requantizer and left gcell
# edges over capacity there at global route, so they keep two free sites
# on each side in placement.
set descriptor_registers [get_cells {u_regs.g_layer*}]
if {[llength $descriptor_registers] == 0} {
  error "pre_global_place_final: no descriptor register found"
}
set_placement_padding -instances $descriptor_registers -left 2 -right 2
puts "pre_global_place_final: [llength $descriptor_registers] descriptor registers padded"

# ====================================================================
# Strap columns
# ====================================================================

# The rails join each TopMetal1 strap through via stacks at every row,
# which take vertical tracks from Metal2 to Metal5 in the gcell column
# under the strap. The edges over capacity in the central column lay
# there, so cells are placed at half density in a band round each strap.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set band_margin [expr {round(4.0 * $dbu)}]
set strap_bands {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDX] >= [$box getDY]} continue
      lappend strap_bands [list [expr {[$box xMin] - $band_margin}] [expr {[$box xMax] + $band_margin}]]
    }
  }
}
if {[llength $strap_bands] == 0} {
  error "pre_global_place_final: no TopMetal1 strap found"
}
foreach band [lsort -unique $strap_bands] {
  set blockage [odb::dbBlockage_create $block [lindex $band 0] [$core yMin] [lindex $band 1] [$core yMax]]
  $blockage setMaxDensity 50.0
}
puts "pre_global_place_final: [llength [lsort -unique $strap_bands]] strap bands at half density"

# ====================================================================
# Reset synchronizers
# ====================================================================

# The first stages were fixed at their pins before the first placement.
# Each must still stand there, and its chain must go on to its own second
# stage, since a chain that ends on a first stage fails the crossing check.
set dbu [$block getDbUnitsPerMicron]
foreach {module port_name} $::env(RESET_SYNCHRONIZERS) {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "pre_global_place_final: reset port $port_name not found"
  }
  set first_stages {}
  foreach cell [get_cells -quiet ${module}.first_stage*] {
    set inst [sta::sta_to_db_inst $cell]
    set d_pin [$inst findITerm D]
    if {$d_pin ne "NULL" && [$d_pin getNet] eq [$bterm getNet]} { lappend first_stages $inst }
  }
  if {[llength $first_stages] != 1} {
    error "pre_global_place_final: [llength $first_stages] first stages of $module on $port_name, expected 1"
  }
  set first_stage [lindex $first_stages 0]
  if {[$first_stage getPlacementStatus] ne "FIRM"} {
    error "pre_global_place_final: [$first_stage getName] is [$first_stage getPlacementStatus], not FIRM"
  }

  set q_net   [[$first_stage findITerm Q] getNet]
  set d_loads {}
  set scan_loads {}
  foreach iterm [$q_net getITerms] {
    switch [[$iterm getMTerm] getName] {
      D   { lappend d_loads [[$iterm getInst] getName] }
      SCD { lappend scan_loads [[$iterm getInst] getName] }
    }
  }
  if {[llength $d_loads] != 1 || $scan_loads ne $d_loads} {
    error "pre_global_place_final: the chain through [$first_stage getName] goes on to '[join $scan_loads]', not to its second stage '[join $d_loads]'"
  }

  lassign [$first_stage getLocation] x y
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [$first_stage getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0,
                            ([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0) / $dbu}]
  puts [format "pre_global_place_final: %s FIRM at (%.2f, %.2f), %.1f um from %s, chained on to %s" \
    [$first_stage getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance $port_name [lindex $d_loads 0]]
}
