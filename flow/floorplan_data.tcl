# ====================================================================
# floorplan_data.tcl
# Floorplan of a layout, written as Tcl data
# ====================================================================

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

file mkdir [file dirname $::env(FLOORPLAN_DATA)]
set out [open $::env(FLOORPLAN_DATA) w]
puts $out "# Floorplan of $::env(FLOORPLAN_ODB), written by floorplan_data.tcl"
puts $out [list set layout_source $::env(FLOORPLAN_ODB)]

# ====================================================================
# Outline and rows
# ====================================================================

puts $out [list set layout_die  [corners [$block getDieArea]]]
puts $out [list set layout_core [corners [$block getCoreArea]]]

foreach row [$block getRows] {
  puts $out [list lappend layout_rows [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] \
    [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]]
}

# ====================================================================
# Macros and halos
# ====================================================================

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [$inst getHalo]
  puts $out [list lappend layout_macros [list [$inst getName] [[$inst getMaster] getName] \
    {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [expr {$halo eq "NULL" ? {} : [corners $halo]}]]]
}

foreach blockage [$block getBlockages] {
  set owner [$blockage getInstance]
  puts $out [list lappend layout_halos [list {*}[corners [$blockage getBBox]] [$blockage isSoft] \
    [$blockage getMaxDensity] [expr {$owner eq "NULL" ? {} : [$owner getName]}]]]
}

# ====================================================================
# Pins
# ====================================================================

# Each pin: name, signal type, direction, and the status and shapes of
# every one of its pieces
foreach bterm [$block getBTerms] {
  set pieces {}
  foreach bpin [$bterm getBPins] {
    set shapes [lmap box [$bpin getBoxes] { list [[$box getTechLayer] getName] {*}[corners $box] }]
    lappend pieces [list [$bpin getPlacementStatus] $shapes]
  }
  puts $out [list lappend layout_pins [list [$bterm getName] [$bterm getSigType] [$bterm getIoType] $pieces]]
}

# ====================================================================
# Power grid
# ====================================================================

set via_fields {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure
                XBottomEnclosure YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin
                XTopOffset YTopOffset XBottomOffset YBottomOffset}

# Generated vias, by their rule and parameters or by their shapes
foreach via [$block getVias] {
  if {[$via hasParams]} {
    set params [$via getViaParams]
    set values [list BottomLayer [[$params getBottomLayer] getName] CutLayer [[$params getCutLayer] getName] \
      TopLayer [[$params getTopLayer] getName]]
    foreach field $via_fields {
      lappend values $field [$params get$field]
    }
    set rule [$via getViaGenerateRule]
    puts $out [list lappend layout_vias [list [$via getName] [expr {$rule eq "NULL" ? {} : [$rule getName]}] $values {}]]
  } else {
    set shapes [lmap box [$via getBoxes] { list [[$box getTechLayer] getName] {*}[corners $box] }]
    puts $out [list lappend layout_vias [list [$via getName] {} {} $shapes]]
  }
}

# Special wiring of the supply nets, shape by shape. A shape names its
# wire by the wire's place in the list.
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  puts $out [list lappend layout_supplies [list [$net getName] [$net getSigType]]]
  foreach swire [$net getSWires] {
    puts $out [list lappend layout_swires [list [$net getName] [$swire getWireType]]]
    foreach sbox [$swire getWires] {
      set type [$sbox getWireShapeType]
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        set kind block
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
          set kind tech
        }
        puts $out [list lappend layout_shapes [list $index via $kind [$via getName] {*}[$sbox getViaXY] $type]]
      } else {
        puts $out [list lappend layout_shapes [list $index wire [[$sbox getTechLayer] getName] \
          {*}[corners $sbox] $type [$sbox getDirection] [$sbox getWidth]]]
      }
    }
    incr index
  }
}

close $out
puts "floorplan_data: $::env(FLOORPLAN_DATA)"
