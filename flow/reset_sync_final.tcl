# ====================================================================
# reset_sync_final.tcl
# Reset synchronizer first stages fixed at their pins
# ====================================================================

# Each first stage is placed on the free site nearest its reset pin and
# held FIRM before the first placement. Left free, the core synchronizer's
# first stage followed its tree's loads 1.42 mm into the core, and the
# route from rst_n took most of its 2 ns bound. Fixing it this early lets
# the spare clusters keep clear of it and the scan stitch order it by
# its place at the pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set synchronizers [expr {[info exists ::env(RESET_SYNCHRONIZERS)] ? $::env(RESET_SYNCHRONIZERS) : ""}]
if {[llength $synchronizers] == 0 || [llength $synchronizers] % 2} {
  error "reset_sync_final: RESET_SYNCHRONIZERS holds module and port pairs, not '$synchronizers'"
}

# ====================================================================
# First stages
# ====================================================================

# The first stage is the register of the synchronizer whose D input is
# the reset port's net.
set stages {}
foreach {module port_name} $synchronizers {
  set port [get_ports -quiet $port_name]
  if {[llength $port] != 1} {
    error "reset_sync_final: reset port $port_name not found"
  }
  set bterm [sta::sta_to_db_port $port]
  set reset_net [$bterm getNet]
  if {$reset_net eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "reset_sync_final: reset port $port_name has no net or no pin"
  }

  set found {}
  foreach cell [get_cells -quiet ${module}.first_stage*] {
    set inst [sta::sta_to_db_inst $cell]
    set d_pin [$inst findITerm D]
    if {$d_pin ne "NULL" && [$d_pin getNet] eq $reset_net && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "reset_sync_final: [llength $found] first stages of $module on $port_name, expected 1"
  }
  lappend stages [lindex $found 0] $bterm
}

# ====================================================================
# Obstacles
# ====================================================================

# Macros with their halos, placement blockages and fixed cells. The
# TopMetal1 strap columns are kept clear with the spare clusters' 4 um
# margin, because their via stacks to the rails take the tracks that the
# flop's pins would leave by.
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set strap_margin [expr {round(4.0 * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] >= [$box getDY]} continue
      lappend obstacles [list [expr {[$box xMin] - $strap_margin}] [$core yMin] \
        [expr {[$box xMax] + $strap_margin}] [$core yMax]]
    }
  }
}

proc reset_sync_free {box obstacles} {
  lassign $box x0 y0 x1 y1
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 0 }
  }
  return 1
}

# ====================================================================
# Placement
# ====================================================================

# Every row is searched outward from the site under the pin, and the
# free spot whose centre lies nearest the pin's centre is taken.
set reach     [expr {round(100.0 * $dbu)}]
set positions {}
foreach {inst bterm} $stages {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set pin    [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x  [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y  [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set best ""
  set best_distance Inf
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y0 [$row_box yMin]
    if {abs($y0 + $height / 2 - $pin_y) > $reach} continue
    set site_width [[$row getSite] getWidth]
    set origin     [lindex [$row getOrigin] 0]
    set center_k   [expr {round(double($pin_x - $width / 2 - $origin) / $site_width)}]
    set limit      [expr {$reach / $site_width}]
    foreach side {1 -1} {
      for {set step [expr {$side > 0 ? 0 : 1}]} {$step <= $limit} {incr step} {
        set x0 [expr {$origin + ($center_k + $side * $step) * $site_width}]
        if {$x0 < [$row_box xMin] || $x0 + $width > [$row_box xMax]} continue
        set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
        if {![reset_sync_free $box $obstacles]} continue
        set distance [expr {hypot($x0 + $width / 2 - $pin_x, $y0 + $height / 2 - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x0 $y0 [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "reset_sync_final: no free site within 100 um of [$bterm getName] for [$inst getName]"
  }

  lassign $best x0 y0 orient
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  lappend obstacles [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
  puts [format "reset_sync_final: %s (%s) at (%.2f, %.2f) %s, %.1f um from %s at (%.2f, %.2f)" \
    [$inst getName] [$master getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $orient \
    [expr {$best_distance / $dbu}] [$bterm getName] [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}
