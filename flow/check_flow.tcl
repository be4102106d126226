# ====================================================================
# check_flow.tcl
# Constraint, macro and supply checks of a placed stage
# ====================================================================

set mode  $::env(CHECK_MODE)
set legal [expr {$::env(CHECK_STAGE) eq "detail_place"}]
set failures 0

proc verdict {name ok detail} {
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ====================================================================
# Constraints
# ====================================================================

# check_setup prints nothing for a clean set of constraints: no input or
# output without a delay, no unclocked register, no unconstrained endpoint.
set report $::env(LOG_DIR)/check_setup_$mode.rpt
check_setup -verbose > $report
set in [open $report]
set text [string trim [read $in]]
close $in
verdict "$mode:setup" [expr {$text eq ""}] \
  [expr {$text eq "" ? "check_setup clean" : "see $report"}]

# The layout checks below need one mode only
if {$mode ne "func"} {
  if {$failures} { error "$failures checks failed" }
  exit
}

# ====================================================================
# Macros
# ====================================================================

set core    [$block getCoreArea]
set site    [lindex [$block getRows] 0]
set site_w  [[$site getSite] getWidth]
set row_h   [[$site getSite] getHeight]
set grid    [[[ord::get_db] getTech] getManufacturingGrid]
set halo    [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict macros [expr {[llength $macros] == 10}] "[llength $macros] macros"

set halo_boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]

  verdict placed [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}}] \
    "$name [$inst getPlacementStatus]"
  verdict inside [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}] \
    "$name in the core"
  verdict on-grid [expr {$x0 % $grid == 0 && $y0 % $grid == 0 && ($x0 - [$core xMin]) % $site_w == 0 && ($y0 - [$core yMin]) % $row_h == 0}] \
    "$name on the manufacturing, site and row grids"

  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set obox [$other getBBox]
    set apart [expr {$x1 <= [$obox xMin] || [$obox xMax] <= $x0 || $y1 <= [$obox yMin] || [$obox yMax] <= $y0}]
    if {!$apart} { verdict overlap 0 "$name overlaps [$other getName]" }
  }

  # The halo, clipped to the core, lies inside one placement blockage
  set hx0 [expr {max($x0 - $halo, [$core xMin])}]
  set hy0 [expr {max($y0 - $halo, [$core yMin])}]
  set hx1 [expr {min($x1 + $halo, [$core xMax])}]
  set hy1 [expr {min($y1 + $halo, [$core yMax])}]
  lappend halo_boxes [list $name $hx0 $hy0 $hx1 $hy1]
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {![$blockage isSoft] && [$bbox xMin] <= $hx0 && [$bbox yMin] <= $hy0 && [$bbox xMax] >= $hx1 && [$bbox yMax] >= $hy1} {
      set covered 1
    }
  }
  verdict halo $covered "$name keeps a [lindex $::env(MACRO_PLACE_HALO) 0] um placement blockage"
}

# Once the cells are legalized, none stands in a halo
if {$legal} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach halo_box $halo_boxes {
      lassign $halo_box name hx0 hy0 hx1 hy1
      if {[$box xMax] > $hx0 && [$box xMin] < $hx1 && [$box yMax] > $hy0 && [$box yMin] < $hy1} {
        if {[incr intruders] <= 5} { puts "  [$inst getName] in the halo of $name" }
      }
    }
  }
  verdict halo-cells [expr {$intruders == 0}] "$intruders cells in macro halos"
}

# ====================================================================
# Supplies
# ====================================================================

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr loose] <= 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] not on a $type net" }
    }
  }
}
verdict connect [expr {$loose == 0}] "$loose supply pins off their nets"

# Before legalization the cells are not on the rails yet, so the grid is
# then checked as at the floorplan.
set grid_options [expr {$legal ? "" : "-floorplanning"}]
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
  verdict grid:$net $ok [expr {$ok ? "connected" : $message}]
}

if {$legal} {
  set ok [expr {![catch {check_placement} message]}]
  verdict legal $ok [expr {$ok ? "placement legal" : $message}]
}

if {$failures} { error "$failures checks failed" }
