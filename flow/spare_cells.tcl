# ====================================================================
# spare_cells.tcl
# Spare cell clusters for metal-only ECOs, placed after the first
# global placement
# ====================================================================

# Sourced by first_place.tcl after the first global placement and before
# the scan stitch, in both revisions. Each cluster holds 18 cells in two
# rows, placed on legal sites and FIXED, so that the placement, the
# repairs and the tree that follow work round them (FIRM in the database,
# FIXED in DEF).
#
# Names, which the ECO script looks for: cluster NN (two digits from 00),
# instances spare_NN_<type>_<k>, tie nets spare_NN_lo and spare_NN_hi.
#
# Gates: every input on spare_NN_lo, the output open; gates, ties and tie
# nets are dont_touch. Flip-flops: D on spare_NN_lo, RESET_B on
# spare_NN_hi, CLK on the clock port's net (aclk for the cluster beside
# the AXI slave, clk for the others), SCE on scan_en and SCD on the scan
# step's temporary tie, as scan_insert.tcl leaves the design's own flops,
# so that scan_stitch.tcl chains them by place. The flops are not
# dont_touch: the tree builder must connect their clock pins.
#
# Cluster places are found from the first placement. The points to cover
# are the standard cells and the signal pins, where the port buffers will
# stand. A staggered grid of 300 um pitch (rows 260 um apart, every other
# row shifted by 150 um) is laid over the core, each grid point is moved
# to the nearest 25 um bin that holds two cells or more, and dropped if
# that is more than 150 um away or within 150 um of a cluster already
# taken. The register file, the AXI slave and the write-back get one
# cluster each at the centroid of their cells, the AXI one with its flops
# on aclk. Clusters are then added while a point lies more than 200 um
# from the nearest cluster, each at the centroid of the uncovered points
# within reach of the farthest one, and grid or added clusters that no
# point needs are removed again. Every cluster stands on the legal spot
# nearest its target: on rows and sites, clear of macros with their
# halos, placement blockages, other clusters and the TopMetal1 straps
# with 4 um margins, whose via stacks take the tracks below them.
#
# scripts/spare_report.py allows the same 200 um on the final layout, from
# any standard cell to the nearest full cluster. The cells move after this
# step, but the free row area near the cells and pins is covered too, so
# the cells stay within reach where the flow puts them later.

namespace eval ::spare_cells {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]

  # Cluster places, in um
  variable pitch_um        300.0
  variable bin_um          25.0
  variable area_um         100.0
  variable sample_um       20.0
  variable bin_cells       2
  variable drop_um         150.0
  variable merge_um        150.0
  variable reach_um        200.0
  variable strap_margin_um 4.0
  variable greedy_limit    40

  # Modules that get a cluster of their own, and the clock of its flops
  variable module_clusters {
    regs      u_regs      clk
    axi       u_axi_slave aclk
    writeback u_writeback clk
  }

  # Type, cell and count
  variable content {
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    and2  sg13g2_and2_1    1
    or2   sg13g2_or2_1     1
    inv   sg13g2_inv_1     1
    xor2  sg13g2_xor2_1    1
    xnor2 sg13g2_xnor2_1   1
    mux2  sg13g2_mux2_1    1
    a21oi sg13g2_a21oi_1   1
    o21ai sg13g2_o21ai_1   1
    buf   sg13g2_buf_2     2
    dff   sg13g2_sdfrbpq_1 2
    tiehi sg13g2_tiehi     1
    tielo sg13g2_tielo     1
  }

  # Two rows, west to east, one free site between cells
  variable rows_layout {
    {dff_0 tiehi_0 nand2_0 nor2_0 and2_0 tielo_0 inv_0 xor2_0 mux2_0 buf_0}
    {dff_1 nand2_1 nor2_1 or2_0 xnor2_0 a21oi_0 o21ai_0 buf_1}
  }
  variable gap_sites 1

  variable obstacles {}
  variable plans     {}
}

proc ::spare_cells::um {value} {
  variable dbu
  return [expr {double($value) / $dbu}]
}

proc ::spare_cells::to_dbu {value} {
  variable dbu
  return [expr {round($value * $dbu)}]
}

proc ::spare_cells::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ====================================================================
# Layout of one cluster
# ====================================================================

proc ::spare_cells::prepare {} {
  variable block
  variable content
  variable rows_layout
  variable gap_sites
  variable masters [dict create]
  variable offsets [dict create]
  variable width 0
  variable site_w
  variable row_h

  set first_row [lindex [$block getRows] 0]
  set site_w [[$first_row getSite] getWidth]
  set row_h  [[$first_row getSite] getHeight]

  foreach {type cell count} $content {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "spare_cells: cell $cell not in the libraries" }
    dict set masters $type $master
  }

  # Every cell of the content once in the layout
  set placed {}
  set row 0
  foreach names $rows_layout {
    set x 0
    foreach name $names {
      regexp {^(.*)_([0-9]+)$} $name -> type k
      dict set offsets $name [list $x $row]
      lappend placed $name
      set x [expr {$x + [[dict get $masters $type] getWidth] + $gap_sites * $site_w}]
    }
    set width [expr {max($width, $x - $gap_sites * $site_w)}]
    incr row
  }
  set expected {}
  foreach {type cell count} $content {
    for {set k 0} {$k < $count} {incr k} { lappend expected ${type}_$k }
  }
  if {[lsort $placed] ne [lsort $expected]} {
    error "spare_cells: the row layout does not hold the cluster content"
  }
  variable height [expr {[llength $rows_layout] * $row_h}]
}

# ====================================================================
# Obstacles and rows
# ====================================================================

proc ::spare_cells::collect_obstacles {} {
  variable block
  variable obstacles
  variable strap_margin_um
  variable rows_at [dict create]

  # Macros with their halos
  set halo_um 40
  if {[info exists ::env(MACRO_PLACE_HALO)] && [llength $::env(MACRO_PLACE_HALO)] > 0} {
    set halo_um [lindex $::env(MACRO_PLACE_HALO) 0]
  }
  set halo [to_dbu $halo_um]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Placement blockages, hard and partial
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Keep-outs of any cell, for the area to cover
  variable keepouts $obstacles

  # TopMetal1 straps, whose via stacks down to the rails take the
  # vertical tracks below them
  set core [$block getCoreArea]
  set margin [to_dbu $strap_margin_um]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box getDX] >= [$box getDY]} continue
        lappend obstacles [list [expr {[$box xMin] - $margin}] [$core yMin] \
          [expr {[$box xMax] + $margin}] [$core yMax]]
      }
    }
  }

  # Row pieces by height: west, east, orientation, site origin
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
  }
  variable row_ys [lsort -integer [dict keys $rows_at]]
}

# Orientation of each row of a cluster at (x0, y0), or empty if a spot
# is not legal
proc ::spare_cells::spot_orients {x0 y0} {
  variable obstacles
  variable rows_at
  variable rows_layout
  variable width
  variable height
  variable row_h
  variable site_w
  variable block

  set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
  set core [$block getCoreArea]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
    return ""
  }
  set orients {}
  for {set row 0} {$row < [llength $rows_layout]} {incr row} {
    set y [expr {$y0 + $row * $row_h}]
    if {![dict exists $rows_at $y]} { return "" }
    set orient ""
    foreach piece [dict get $rows_at $y] {
      lassign $piece px0 px1 porient porigin
      if {$px0 <= $x0 && [lindex $box 2] <= $px1 && ($x0 - $porigin) % $site_w == 0} {
        set orient $porient
        break
      }
    }
    if {$orient eq ""} { return "" }
    lappend orients $orient
  }
  foreach obstacle $obstacles {
    if {[overlaps $box $obstacle]} { return "" }
  }
  return $orients
}

# The legal spot whose centre lies nearest to a target, in dbu
proc ::spare_cells::find_spot {tx ty} {
  variable row_ys
  variable width
  variable height
  variable site_w
  variable block

  set x_origin [[$block getCoreArea] xMin]
  set step [expr {4 * $site_w}]
  set inner -1
  foreach radius_um {20 50 100 200 400 800} {
    set radius [to_dbu $radius_um]
    set candidates {}
    foreach y0 $row_ys {
      set dy [expr {$y0 + $height / 2 - $ty}]
      if {abs($dy) > $radius} continue
      set k0 [expr {int(floor(double($tx - $radius - $width / 2 - $x_origin) / $step))}]
      set k1 [expr {int(ceil(double($tx + $radius - $width / 2 - $x_origin) / $step))}]
      for {set k $k0} {$k <= $k1} {incr k} {
        set x0 [expr {$x_origin + $k * $step}]
        set dx [expr {$x0 + $width / 2 - $tx}]
        set d [expr {hypot($dx, $dy)}]
        if {$d > $radius || $d <= $inner} continue
        lappend candidates [list $d $x0 $y0]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate d x0 y0
      set orients [spot_orients $x0 $y0]
      if {$orients ne ""} {
        return [list $x0 $y0 $orients]
      }
    }
    set inner $radius
  }
  return ""
}

# ====================================================================
# Points to cover, from the first placement
# ====================================================================

proc ::spare_cells::is_standard {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_SPACER" &&
                 [$inst isPlaced] && ![string match spare_* [$inst getName]]}]
}

proc ::spare_cells::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points to cover: standard cell centres, the signal pins moved into the
# core (where the port buffers that the flow adds later will stand), and
# free row area within 100 um of either, sampled every 20 um. Also the
# 25 um bins that hold two cells or more, where grid points move to.
proc ::spare_cells::collect_points {} {
  variable block
  variable bin_um
  variable bin_cells
  variable points {}
  variable cell_count 0
  variable port_count 0
  variable occupied {}

  # A layout may ask for the cells that the first placement left inside
  # a macro's halo to be left out: the legalizer moves them out later,
  # and in a narrow gap between two banks no cluster can stand near them.
  variable halo_cells 0
  set halo_boxes {}
  if {[info exists ::env(SPARE_SKIP_HALO_CELLS)] && $::env(SPARE_SKIP_HALO_CELLS)} {
    set halo_um 40
    if {[info exists ::env(MACRO_PLACE_HALO)] && [llength $::env(MACRO_PLACE_HALO)] > 0} {
      set halo_um [lindex $::env(MACRO_PLACE_HALO) 0]
    }
    set halo [to_dbu $halo_um]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set bin [to_dbu $bin_um]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![is_standard $inst]} continue
    lassign [center $inst] x y
    set in_halo 0
    foreach box $halo_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set in_halo 1; break }
    }
    if {$in_halo} {
      incr halo_cells
      continue
    }
    lappend points $x $y
    incr cell_count
    dict incr counts [list [expr {$x / $bin}] [expr {$y / $bin}]]
  }
  if {$cell_count == 0} { error "spare_cells: no placed standard cell" }
  dict for {key count} $counts {
    if {$count < $bin_cells} continue
    lassign $key i j
    lappend occupied [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]
  }

  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
      lappend points $x $y
      incr port_count
      dict set counts [list [expr {$x / $bin}] [expr {$y / $bin}]] 1
    }
  }

  # Free row area near the cells and pins, sampled, where buffers and
  # repairs may put cells later
  variable area_um
  variable sample_um
  variable keepouts
  variable rows_at
  variable row_h
  variable area_count 0
  set near [dict create]
  set steps [expr {int(ceil($area_um / $bin_um))}]
  foreach key [dict keys $counts] {
    lassign $key i j
    for {set di -$steps} {$di <= $steps} {incr di} {
      for {set dj -$steps} {$dj <= $steps} {incr dj} {
        if {hypot(max(abs($di) - 1, 0), max(abs($dj) - 1, 0)) * $bin_um <= $area_um} {
          dict set near [list [expr {$i + $di}] [expr {$j + $dj}]] 1
        }
      }
    }
  }
  set sample [to_dbu $sample_um]
  for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
    set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_h * $row_h}]
    if {![dict exists $rows_at $row_y]} continue
    for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
      if {![dict exists $near [list [expr {$x / $bin}] [expr {$y / $bin}]]]} continue
      set on_row 0
      foreach piece [dict get $rows_at $row_y] {
        if {[lindex $piece 0] <= $x && $x <= [lindex $piece 1]} { set on_row 1 }
      }
      if {!$on_row} continue
      set free 1
      foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$kx0 < $x && $x < $kx1 && $ky0 < $y && $y < $ky1} {
          set free 0
          break
        }
      }
      if {!$free} continue
      lappend points $x $y
      incr area_count
    }
  }
}

# Nearest occupied bin centre and its distance
proc ::spare_cells::nearest_occupied {x y} {
  variable occupied
  set best ""
  set best_d Inf
  foreach {ox oy} $occupied {
    set d [expr {hypot($ox - $x, $oy - $y)}]
    if {$d < $best_d} {
      set best_d $d
      set best [list $ox $oy]
    }
  }
  return [list {*}$best $best_d]
}

proc ::spare_cells::module_centroid {prefix} {
  variable block
  set sx 0.0
  set sy 0.0
  set n 0
  foreach inst [$block getInsts] {
    if {![string match "${prefix}.*" [$inst getName]] || ![is_standard $inst]} continue
    lassign [center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr n
  }
  if {$n == 0} { error "spare_cells: no placed cell of $prefix" }
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}] $n]
}

# ====================================================================
# Planning
# ====================================================================

# A legal spot near a target, reserved for a cluster; returns its centre
proc ::spare_cells::plan_cluster {kind tx ty clock} {
  variable plans
  variable obstacles
  variable width
  variable height

  set spot [find_spot $tx $ty]
  if {$spot eq ""} {
    error "spare_cells: no legal spot for a $kind cluster near ([format %.1f [um $tx]], [format %.1f [um $ty]])"
  }
  lassign $spot x0 y0 orients
  set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
  lappend obstacles $box
  set center [list [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]]
  lappend plans [dict create kind $kind target [list $tx $ty] box $box orients $orients \
    center $center clock $clock]
  return $center
}

# Distance of each point to the nearest planned cluster
proc ::spare_cells::distances {} {
  variable points
  variable plans
  set centers [lmap plan $plans { dict get $plan center }]
  set result {}
  foreach {x y} $points {
    set best Inf
    foreach center $centers {
      set best [expr {min($best, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
    }
    lappend result $best
  }
  return $result
}

# Clusters added while a point is out of reach, each at the centroid of
# the uncovered points within reach of the farthest one
proc ::spare_cells::add_clusters {} {
  variable points
  variable reach_um
  variable greedy_limit

  set reach [to_dbu $reach_um]
  set dist [distances]
  set added 0
  while {1} {
    set far_d -1
    set far_i -1
    set index 0
    foreach d $dist {
      if {$d > $far_d} {
        set far_d $d
        set far_i $index
      }
      incr index
    }
    if {$far_d <= $reach} break
    if {[incr added] > $greedy_limit} {
      error "spare_cells: $greedy_limit added clusters leave a point [format %.0f [um $far_d]] um from the nearest"
    }
    set fx [lindex $points [expr {2 * $far_i}]]
    set fy [lindex $points [expr {2 * $far_i + 1}]]
    set sx 0.0
    set sy 0.0
    set n 0
    set index 0
    foreach {x y} $points {
      if {[lindex $dist $index] > $reach && hypot($x - $fx, $y - $fy) <= $reach} {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
      incr index
    }
    lassign [plan_cluster added [expr {round($sx / $n)}] [expr {round($sy / $n)}] clk] ux uy
    set updated {}
    set index 0
    foreach {x y} $points {
      lappend updated [expr {min([lindex $dist $index], hypot($ux - $x, $uy - $y))}]
      incr index
    }
    set dist $updated
  }
  return $added
}

# Grid and added clusters that no point needs, the emptiest first: a
# cluster goes if every point within its reach is within reach of another
proc ::spare_cells::prune_clusters {} {
  variable points
  variable plans
  variable reach_um

  set reach [to_dbu $reach_um]
  set count [llength $plans]
  set cover [lrepeat [expr {[llength $points] / 2}] 0]
  set covered [lrepeat $count {}]
  set index 0
  foreach {x y} $points {
    for {set c 0} {$c < $count} {incr c} {
      lassign [dict get [lindex $plans $c] center] ux uy
      if {hypot($ux - $x, $uy - $y) <= $reach} {
        lset cover $index [expr {[lindex $cover $index] + 1}]
        lset covered $c [concat [lindex $covered $c] $index]
      }
    }
    incr index
  }

  set order {}
  for {set c 0} {$c < $count} {incr c} {
    if {[dict get [lindex $plans $c] kind] ni {grid added}} continue
    lappend order [list $c [llength [lindex $covered $c]]]
  }
  set removed {}
  foreach entry [lsort -integer -index 1 $order] {
    set c [lindex $entry 0]
    set needed 0
    foreach index [lindex $covered $c] {
      if {[lindex $cover $index] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} continue
    foreach index [lindex $covered $c] {
      lset cover $index [expr {[lindex $cover $index] - 1}]
    }
    lappend removed $c
  }
  set kept {}
  for {set c 0} {$c < $count} {incr c} {
    if {$c ni $removed} { lappend kept [lindex $plans $c] }
  }
  set plans $kept
  return [llength $removed]
}

# ====================================================================
# Insertion
# ====================================================================

proc ::spare_cells::create_cluster {index plan} {
  variable block
  variable offsets
  variable masters
  variable row_h

  lassign [dict get $plan box] x0 y0
  set orients [dict get $plan orients]
  set clock [dict get $plan clock]
  set clock_net [[$block findBTerm $clock] getNet]
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set scan_tie_net [$block findNet scan_tie_lo]
  if {$clock_net eq "NULL" || $scan_en_net eq "NULL" || $scan_tie_net eq "NULL"} {
    error "spare_cells: the nets of $clock, scan_en and scan_tie_lo must exist (scan_insert.tcl runs first)"
  }

  set lo [odb::dbNet_create $block spare_${index}_lo]
  set hi [odb::dbNet_create $block spare_${index}_hi]
  if {$lo eq "NULL" || $hi eq "NULL"} { error "spare_cells: tie nets of cluster $index exist already" }

  set count 0
  dict for {name offset} $offsets {
    lassign $offset dx row
    regexp {^(.*)_([0-9]+)$} $name -> type k
    set inst [odb::dbInst_create $block [dict get $masters $type] spare_${index}_$name]
    if {$inst eq "NULL"} { error "spare_cells: spare_${index}_$name exists already" }
    $inst setOrient [lindex $orients $row]
    $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $row * $row_h}]
    $inst setPlacementStatus FIRM

    switch $type {
      tielo { [$inst findITerm L_LO] connect $lo }
      tiehi { [$inst findITerm L_HI] connect $hi }
      dff {
        [$inst findITerm D] connect $lo
        [$inst findITerm RESET_B] connect $hi
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_en_net
        [$inst findITerm SCD] connect $scan_tie_net
      }
      default {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getIoType] eq "INPUT"} { $iterm connect $lo }
        }
      }
    }
    if {$type ne "dff"} { $inst setDoNotTouch 1 }
    incr count
  }
  $lo setDoNotTouch 1
  $hi setDoNotTouch 1
  return $count
}

# ====================================================================
# Run
# ====================================================================

proc ::spare_cells::run {} {
  variable block
  variable pitch_um
  variable drop_um
  variable merge_um
  variable reach_um
  variable module_clusters
  variable points
  variable cell_count
  variable port_count
  variable plans {}
  variable content

  prepare
  collect_obstacles
  collect_points

  # Staggered grid centred on the core: rows 0.87 pitch apart, every
  # other row shifted by half a pitch, so that no spot between the
  # points is more than 0.58 pitch from the nearest
  set core [$block getCoreArea]
  set pitch [to_dbu $pitch_um]
  set row_pitch [expr {round($pitch * sqrt(3) / 2)}]
  set cx [expr {([$core xMin] + [$core xMax]) / 2}]
  set cy [expr {([$core yMin] + [$core yMax]) / 2}]
  set j0 [expr {-int(floor(double($cy - [$core yMin]) / $row_pitch))}]
  set j1 [expr {int(floor(double([$core yMax] - $cy) / $row_pitch))}]

  # Module clusters stand in any case; grid points that land near one of
  # them or near another grid point are dropped.
  set module_targets {}
  foreach {kind prefix clock} $module_clusters {
    lassign [module_centroid $prefix] mx my
    lappend module_targets [list $kind $mx $my $clock]
  }
  set taken [lmap target $module_targets { lrange $target 1 2 }]
  set grid_targets {}
  set dropped_far 0
  set dropped_near 0
  for {set j $j0} {$j <= $j1} {incr j} {
    set shift [expr {$j % 2 ? $pitch / 2 : 0}]
    set i0 [expr {-int(floor(double($cx + $shift - [$core xMin]) / $pitch))}]
    set i1 [expr {int(floor(double([$core xMax] - $cx - $shift) / $pitch))}]
    for {set i $i0} {$i <= $i1} {incr i} {
      set gx [expr {$cx + $shift + $i * $pitch}]
      set gy [expr {$cy + $j * $row_pitch}]
      lassign [nearest_occupied $gx $gy] ox oy d
      if {$d > [to_dbu $drop_um]} {
        incr dropped_far
        continue
      }
      set near 0
      foreach point $taken {
        if {hypot([lindex $point 0] - $ox, [lindex $point 1] - $oy) < [to_dbu $merge_um]} { set near 1 }
      }
      if {$near} {
        incr dropped_near
        continue
      }
      lappend taken [list $ox $oy]
      lappend grid_targets [list grid $ox $oy clk]
    }
  }

  foreach target [concat $grid_targets $module_targets] {
    plan_cluster {*}$target
  }
  set added  [add_clusters]
  set pruned [prune_clusters]
  set largest [tcl::mathfunc::max {*}[distances]]

  # The scan step's tie is dont_touch until the stitch; the spare flops
  # join it here as the design's own flops did.
  set scan_tie_net [$block findNet scan_tie_lo]
  if {$scan_tie_net eq "NULL"} { error "spare_cells: net scan_tie_lo not found; scan_insert.tcl must run first" }
  set scan_tie_touch [$scan_tie_net isDoNotTouch]
  $scan_tie_net setDoNotTouch 0
  set index 0
  set total 0
  foreach plan $plans {
    set number [format %02d $index]
    set cells [create_cluster $number $plan]
    incr total $cells
    lassign [dict get $plan target] tx ty
    lassign [dict get $plan center] ux uy
    lassign [dict get $plan box] bx0 by0 bx1 by1
    puts [format "spare_cells: cluster %s %-9s (%7.1f, %7.1f) to (%7.1f, %7.1f), %4.0f um from its target, %2d cells, flops on %s" \
      $number [dict get $plan kind] [um $bx0] [um $by0] [um $bx1] [um $by1] \
      [um [expr {hypot($ux - $tx, $uy - $ty)}]] $cells [dict get $plan clock]]
    incr index
  }
  $scan_tie_net setDoNotTouch $scan_tie_touch

  set count [llength $plans]
  set by_type {}
  foreach {type cell number} $content {
    lappend by_type "$type [expr {$number * $count}]"
  }
  set kinds [dict create grid 0 regs 0 axi 0 writeback 0 added 0]
  foreach plan $plans { dict incr kinds [dict get $plan kind] }
  puts "spare_cells: grid points dropped: $dropped_far far from any standard cell, $dropped_near near another cluster"
  puts "spare_cells: $count clusters ([dict get $kinds grid] grid, [expr {[llength $module_targets]}] module,\
    [dict get $kinds added] added of $added, $pruned grid or added clusters pruned as not needed), $total cells: [join $by_type {, }]"
  variable area_count
  variable halo_cells
  if {$halo_cells > 0} {
    puts "spare_cells: $halo_cells standard cells inside a macro halo left out"
  }
  puts [format "spare_cells: %d standard cells, %d port pins and %d area points of the first placement, largest distance to a cluster %.1f um (reach %.0f um)" \
    $cell_count $port_count $area_count [um $largest] $reach_um]
}

::spare_cells::run
