# ====================================================================
# eco_metal_route.tcl
# Routes the changed nets with every other wire held
# ====================================================================

# The router moves neighbours and trunks of a routed block, whatever
# their wire type. So this scratch session turns every held net into a
# special net with its own shapes, which the router only avoids, and the
# changed nets' wires are taken back into the patched DEF afterwards.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]

# Names read from a DEF keep the escapes of their brackets
proc plain {name} {
  return [string map {\\ ""} $name]
}

set channel [open $::env(ECO_NETS)]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed [plain $name] 1
}
close $channel

# ====================================================================
# Branches to nets of the base
# ====================================================================

# A net of the base that only gains pins keeps its wires. Its new pins
# form a branch net, which is routed to a pin placed on a straight piece
# of the net's own wire on Metal2 to Metal4, the piece nearest to them.
# Here the piece is cut out of the held wire, with a gap on each side of
# the pin. In the patched DEF the branch's wires join the net's whole
# wire, which runs through the pin's place.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [plain [$net getName]] $net
}
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set insts_by_name [plain [$inst getName]] $inst
}

set dbu        [$block getDbUnitsPerMicron]
set branch_layers {Metal2 Metal3 Metal4}

# A branch that joins its net high up keeps the net's lower wires off the
# new gate while those layers are made, so that the antenna check of the
# branch alone holds for the joined net. Lower pieces count as farther.
set branch_penalty {Metal2 300 Metal3 150 Metal4 0}

# A new pin sees, up to Metal4, every piece that is joined to its own
# below Metal5. A piece that reaches the net's pins only through Metal5,
# such as a hop between two Metal5 wires, would charge the new gate alone
# and break the antenna rules, so the branch joins only pieces that reach
# a Via1 or Metal1 shape, and thus a pin, below Metal5.
proc root {parent_name index} {
  upvar $parent_name parent
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}

proc pinned_shapes {net} {
  set shape  [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set items {}
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    lappend items [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }

  set count [llength $items]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $items $first] layers_a ax1 ay1 ax2 ay2
    if {[lsearch -regexp $layers_a {^(Metal5|TopMetal1|TopMetal2)$}] >= 0 && [llength $layers_a] == 2} continue
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $items $second] layers_b bx1 by1 bx2 by2
      if {[lsearch -regexp $layers_b {^(Metal5|TopMetal1|TopMetal2)$}] >= 0 && [llength $layers_b] == 2} continue
      if {$ax2 < $bx1 || $bx2 < $ax1 || $ay2 < $by1 || $by2 < $ay1} continue
      set shared 0
      foreach layer $layers_a {
        if {$layer in $layers_b} {
          set shared 1
        }
      }
      if {$shared} {
        lset parent [root parent $second] [root parent $first]
      }
    }
  }

  set pinned [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set layers [lindex [lindex $items $index] 0]
    if {"Metal1" in $layers} {
      dict set pinned [root parent $index] 1
    }
  }
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [dict exists $pinned [root parent $index]]
  }
  return $result
}

set branches {}
set cut_pieces [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set channel [open $::env(ECO_TAPS)]
set index 0
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set name [plain [lindex $line 0]]
  set net [dict get $nets_by_name $name]
  set new_pins {}
  set points {}
  foreach pin [lrange $line 1 end] {
    lassign $pin inst_name pin_name
    set inst [dict get $insts_by_name [plain $inst_name]]
    lappend new_pins [$inst findITerm $pin_name]
    lappend points [center $inst]
  }
  set px 0
  set py 0
  foreach point $points {
    set px [expr {$px + [lindex $point 0] / [llength $points]}]
    set py [expr {$py + [lindex $point 1] / [llength $points]}]
  }

  # Nearest point on a long enough straight piece, with a shorter pin and
  # gaps where the net has no long piece. Each remainder keeps 0.8 um or
  # more, above the minimum area of Metal2 to Metal4 at their width, and
  # each gap leaves room for the branch's via on the pin.
  set pinned [pinned_shapes $net]
  set best ""
  foreach sizes {{0.5 1.3 2.3} {0.25 0.8 1.6}} {
    lassign $sizes pin_um gap_um margin_um
    set pin_half   [expr {round($pin_um * $dbu)}]
    set gap_half   [expr {round($gap_um * $dbu)}]
    set end_margin [expr {round($margin_um * $dbu)}]
    set best_distance 0
    set shape_id 0
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      incr shape_id
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $branch_layers || ![lindex $pinned [expr {$shape_id - 1}]]} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
      if {$horizontal} {
        if {$x2 - $x1 < 2 * $end_margin} continue
        set cx [expr {min(max($px, $x1 + $end_margin), $x2 - $end_margin)}]
        set cy [expr {($y1 + $y2) / 2}]
      } else {
        if {$y2 - $y1 < 2 * $end_margin} continue
        set cx [expr {($x1 + $x2) / 2}]
        set cy [expr {min(max($py, $y1 + $end_margin), $y2 - $end_margin)}]
      }
      set layer_name [[$shape getTechLayer] getName]
      set distance [expr {abs($cx - $px) + abs($cy - $py) + [dict get $branch_penalty $layer_name] * $dbu}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $shape_id $layer_name $x1 $y1 $x2 $y2 $horizontal $cx $cy]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "eco_metal_route: $name has no straight wire of 3.2 um on Metal2 to Metal4"
  }
  lassign $best shape_id layer_name x1 y1 x2 y2 horizontal cx cy
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$horizontal} {
    set pieces [list [list $x1 $y1 [expr {$cx - $gap_half}] $y2] [list [expr {$cx + $gap_half}] $y1 $x2 $y2]]
    set pin_box [list [expr {$cx - $pin_half}] $y1 [expr {$cx + $pin_half}] $y2]
  } else {
    set pieces [list [list $x1 $y1 $x2 [expr {$cy - $gap_half}]] [list $x1 [expr {$cy + $gap_half}] $x2 $y2]]
    set pin_box [list $x1 [expr {$cy - $pin_half}] $x2 [expr {$cy + $pin_half}]]
  }
  dict set cut_pieces [$net getName] [list $shape_id $layer $pieces]

  set branch [odb::dbNet_create $block eco_branch_$index]
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch eco_branch_pin_$index]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$pin_box
  $bpin setPlacementStatus PLACED

  dict set changed eco_branch_$index 1
  lappend branches [list eco_branch_$index $name]
  incr index
}
close $channel

set channel [open $::env(ECO_BRANCHES) w]
foreach branch $branches {
  puts $channel [join $branch " "]
}
close $channel
puts "eco_metal_route: [llength $branches] branches to nets of the base"

# ====================================================================
# Held wires as special wires
# ====================================================================

set held {}
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [plain [$net getName]]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set cut ""
  if {[dict exists $cut_pieces [$net getName]]} {
    set cut [dict get $cut_pieces [$net getName]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  set shape_id 0
  while {[$walker next $shape]} {
    incr shape_id
    if {$cut ne "" && $shape_id == [lindex $cut 0]} {
      foreach piece [lindex $cut 2] {
        odb::dbSBox_create $swire [lindex $cut 1] {*}$piece NONE
      }
      continue
    }
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco_metal_route: [llength $held] nets held as $shapes special shapes"

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![dict exists $changed [plain [$net getName]]]} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco_metal_route: unrouted nets outside the change: [lrange $unrouted 0 9]"
}

# ====================================================================
# Routing of the changed nets
# ====================================================================

# Metal5, TopMetal1 and the vias to them are held for the power grid
# and the base's own Metal5 wires. Antenna violations are cured with
# bridges alone, because a diode would be a new cell.
set_routing_layers -signal Metal2-Metal4
global_route -verbose
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -output_drc $::env(ECO_DRC) -droute_end_iter 30 -or_seed $::env(OR_SEED) -verbose 1 -bridge_antennas]
detailed_route {*}$route_args

# A branch's antenna ratio here leaves out its net's wires of the base,
# which add to it in the patched DEF, so every net is bridged 30% below
# the limits and routed again.
repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 30
detailed_route {*}$route_args

# Only the changed nets' wires are taken from here. Some held patches
# have odd sizes that a special wire in DEF cannot express, so the held
# shapes are dropped before writing.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
