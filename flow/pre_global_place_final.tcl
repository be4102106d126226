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

# ====================================================================
# Spare reach
# ====================================================================

# The spare clusters were planned on the first placement, so a cell that
# global placement or a later repair puts into row area left empty there
# can end up out of a metal change's reach. Row area whose cell centres
# would lie more than 195 um from every cluster centre is closed, which
# keeps every cell within the spare report's 200 um. Fixed cells are left
# clear of the closed area.
set spare_reach [expr {195.0 * $dbu}]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  lappend cluster_cells($cluster) [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {![array exists cluster_cells]} {
  error "pre_global_place_final: no spare cluster found"
}
set cluster_centers {}
foreach cluster [array names cluster_cells] {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $cluster_cells($cluster) {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $cluster_cells($cluster)]
  lappend cluster_centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend fixed_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Per row, the spans between the reaches of the clusters, widened to
# whole sites and cut round fixed cells
set closed_count 0
set closed_area  0.0
foreach row [$block getRows] {
  set row_box    [$row getBBox]
  set row_y      [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
  set site_width [[$row getSite] getWidth]
  set origin     [lindex [$row getOrigin] 0]

  set reaches {}
  foreach center $cluster_centers {
    lassign $center center_x center_y
    set dy [expr {abs($center_y - $row_y)}]
    if {$dy >= $spare_reach} continue
    set half [expr {sqrt($spare_reach * $spare_reach - $dy * $dy)}]
    lappend reaches [list [expr {$center_x - $half}] [expr {$center_x + $half}]]
  }

  set gaps {}
  set x [$row_box xMin]
  foreach reach [lsort -real -index 0 $reaches] {
    lassign $reach reach_start reach_end
    if {$reach_start > $x} { lappend gaps [list $x $reach_start] }
    set x [expr {max($x, $reach_end)}]
  }
  if {$x < [$row_box xMax]} { lappend gaps [list $x [$row_box xMax]] }

  foreach gap $gaps {
    lassign $gap gap_start gap_end
    set gap_start [expr {max([$row_box xMin], $origin + int(floor(($gap_start - $origin) / $site_width)) * $site_width)}]
    set gap_end   [expr {min([$row_box xMax], $origin + int(ceil(($gap_end - $origin) / $site_width)) * $site_width)}]
    set pieces [list [list $gap_start $gap_end]]
    if {[info exists fixed_spans([$row_box yMin])]} {
      foreach span $fixed_spans([$row_box yMin]) {
        lassign $span fixed_start fixed_end
        set cut {}
        foreach piece $pieces {
          lassign $piece piece_start piece_end
          if {$fixed_end <= $piece_start || $fixed_start >= $piece_end} {
            lappend cut $piece
            continue
          }
          if {$fixed_start > $piece_start} { lappend cut [list $piece_start $fixed_start] }
          if {$fixed_end < $piece_end} { lappend cut [list $fixed_end $piece_end] }
        }
        set pieces $cut
      }
    }
    foreach piece $pieces {
      lassign $piece piece_start piece_end
      if {$piece_end <= $piece_start} continue
      odb::dbBlockage_create $block $piece_start [$row_box yMin] $piece_end [$row_box yMax]
      incr closed_count
      set closed_area [expr {$closed_area + double($piece_end - $piece_start) * [$row_box getDY]}]
    }
  }
}
puts [format "pre_global_place_final: %d clusters, %d row spans out of their reach closed, %.0f um2" \
  [llength $cluster_centers] $closed_count [expr {$closed_area / $dbu / $dbu}]]
