# ====================================================================
# region_report.tcl
# Row area and cell area by floorplan region
# ====================================================================

read_db $::env(REGION_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round(40.0 * $dbu)}]

proc um {value} { return [expr {double($value) / $::dbu}] }

# ====================================================================
# Regions from the macro places
# ====================================================================

# The two history stacks, their bands and pin channels, and the central
# column in three parts: beside the north weight bank, the middle, and
# beside the south weight bank
set history {}
set weight  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq $::env(HISTORY_SRAM)} {
    lappend history [$inst getBBox]
  } else {
    lappend weight [$inst getBBox]
  }
}
if {[llength $history] != 8 || [llength $weight] != 2} {
  error "region_report: expected 8 history and 2 weight banks"
}

set west_x1 0
set east_x0 [$core xMax]
foreach box $history {
  if {[$box xMin] == [$core xMin]} {
    set west_x1 [expr {max($west_x1, [$box xMax] + $halo)}]
  } else {
    set east_x0 [expr {min($east_x0, [$box xMin] - $halo)}]
  }
}
set weight_boxes [lsort -integer -index 1 [lmap box $weight { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]]
lassign [lindex $weight_boxes 0] sx0 sy0 sx1 sy1
lassign [lindex $weight_boxes 1] nx0 ny0 nx1 ny1

set regions {}
foreach {side x0 x1} [list west [$core xMin] $west_x1 east $east_x0 [$core xMax]] {
  set stack [lsort -integer -index 1 [lmap box $history {
    if {([$box xMin] < $x1) && ([$box xMax] > $x0)} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] } else { continue }
  }]]
  set bottom [expr {[lindex $stack 0 1] - $halo}]
  set top    [expr {[lindex $stack end 3] + $halo}]
  lappend regions "$side band south" [list $x0 [$core yMin] $x1 $bottom]
  lappend regions "$side band north" [list $x0 $top $x1 [$core yMax]]
  foreach {lower upper} [list 0 1 2 3] {
    set y0 [expr {[lindex $stack $lower 3] + $halo}]
    set y1 [expr {[lindex $stack $upper 1] - $halo}]
    lappend regions "$side channel [expr {$lower / 2}]" [list [lindex $stack $lower 0] $y0 [lindex $stack $lower 2] $y1]
  }
}
lappend regions "column north" [list $west_x1 [expr {$ny0 - $halo}] $east_x0 [$core yMax]]
lappend regions "column middle" [list $west_x1 [expr {$sy1 + $halo}] $east_x0 [expr {$ny0 - $halo}]]
lappend regions "column south" [list $west_x1 [$core yMin] $east_x0 [expr {$sy1 + $halo}]]

# ====================================================================
# Row area clear of the macros and their halos
# ====================================================================

set keepouts {}
foreach box [concat $history $weight] {
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc free_length {x0 x1 y0 y1 keepouts} {
  set spans [list [list $x0 $x1]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 <= $y0 || $ky0 >= $y1} continue
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$kx1 <= $a || $kx0 >= $b} { lappend cut $span; continue }
      if {$kx0 > $a} { lappend cut [list $a $kx0] }
      if {$kx1 < $b} { lappend cut [list $kx1 $b] }
    }
    set spans $cut
  }
  set length 0
  foreach span $spans { incr length [expr {[lindex $span 1] - [lindex $span 0]}] }
  return $length
}

set row_area [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
    set a [expr {max($x0, [$row_box xMin])}]
    set b [expr {min($x1, [$row_box xMax])}]
    if {$a >= $b} continue
    set length [free_length $a $b [$row_box yMin] [$row_box yMax] $keepouts]
    dict incr row_area $name [expr {$length * [$row_box getDY]}]
  }
}

# ====================================================================
# Cell area by unit
# ====================================================================

# A cell's unit is the first part of its name, with the generate index
# dropped; the flow's own cells (spares, fill, taps, buffers) by kind
proc unit_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} { return spare }
  if {[string match {sg13g2_fill*} $master] || [string match {sg13g2_decap*} $master]} { return fill }
  if {[string match {*tap*} $master]} { return tap }
  if {[regexp {^(u_[a-z_]+)[.]} $name -> unit]} { return $unit }
  if {[regexp {^(g_[a-z]+)} $name -> unit]} { return $unit }
  if {[string match {sg13g2_tie*} $master]} { return ties }
  return top
}

set cell_area [dict create]
set per_unit  [dict create]
set unit_area [dict create]
set total_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [unit_of $inst]
  if {$unit in {fill tap}} continue
  set box  [$inst getBBox]
  set area [expr {[$box getDX] * [$box getDY]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr total_area $area
  dict incr unit_area $unit $area
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    dict incr cell_area $name $area
    dict set per_unit $name $unit [expr {([dict exists $per_unit $name $unit] ? [dict get $per_unit $name $unit] : 0) + $area}]
    break
  }
}

# ====================================================================
# Report
# ====================================================================

set dbu2 [expr {double($dbu) * $dbu}]
set out [open $::env(REGION_REPORT) w]
puts $out [format "%-26s %s" Database [file tail $::env(REGION_ODB)]]
puts $out [format "%-26s %.0f um2 of standard cells outside fill and taps" "Cell area" [expr {$total_area / $dbu2}]]
puts $out ""
puts $out [format "%-16s %-33s %10s %10s %7s  %s" Region "Box (um)" "Rows um2" "Cells um2" Density "Largest units (um2)"]
set free_total 0
set held_total 0
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set rows  [expr {[dict exists $row_area $name] ? [dict get $row_area $name] / $dbu2 : 0.0}]
  set cells [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] / $dbu2 : 0.0}]
  set free_total [expr {$free_total + $rows}]
  set held_total [expr {$held_total + $cells}]
  set units {}
  if {[info exists per_unit] && [dict exists $per_unit $name]} {
    set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $per_unit $name]]
    foreach {unit area} [lrange $ranked 0 9] { lappend units [format "%s %.0f" $unit [expr {$area / $dbu2}]] }
  }
  puts $out [format "%-16s (%6.0f %6.0f) - (%6.0f %6.0f) %10.0f %10.0f %6.1f%%  %s" $name \
    [um $x0] [um $y0] [um $x1] [um $y1] $rows $cells [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}] [join $units {, }]]
}
puts $out [format "%-16s %-33s %10.0f %10.0f %6.1f%%" "All regions" "" $free_total $held_total \
  [expr {100.0 * $held_total / $free_total}]]
puts $out ""
puts $out "Units over the whole block (um2)"
foreach {unit area} [lsort -real -decreasing -stride 2 -index 1 $unit_area] {
  set inside {}
  foreach {name box} $regions {
    if {[info exists per_unit] && [dict exists $per_unit $name $unit]} {
      lappend inside [format "%s %.0f%%" $name [expr {100.0 * [dict get $per_unit $name $unit] / $area}]]
    }
  }
  puts $out [format "  %-14s %9.0f  %s" $unit [expr {$area / $dbu2}] [join [lrange $inside 0 4] {, }]]
}
close $out
