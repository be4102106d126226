# ====================================================================
# floorplan_final.tcl
# Final netlist placed into the base floorplan
# ====================================================================

# ====================================================================
# Design
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

source $::env(FLOORPLAN_DATA)

proc find_layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "layer $name not in the technology" }
  return $layer
}

# ====================================================================
# Outline and rows
# ====================================================================

$block setDieArea [odb::new_Rect {*}$layout_die]

foreach lib [[ord::get_db] getLibs] {
  foreach site [$lib getSites] {
    dict set sites [$site getName] $site
  }
}
foreach row $layout_rows {
  lassign $row name site x y orient direction count spacing
  odb::dbRow_create $block $name [dict get $sites $site] $x $y $orient $direction $count $spacing
}

$block setCoreArea [odb::new_Rect {*}$layout_core]
source $::env(MAKE_TRACKS)

# ====================================================================
# Macros and halos
# ====================================================================

set macros_in_netlist [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
if {[llength $macros_in_netlist] != [llength $layout_macros]} {
  error "the netlist holds [llength $macros_in_netlist] macros, the base layout [llength $layout_macros]"
}

foreach macro $layout_macros {
  lassign $macro name master x y orient status halo
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "macro $name ($master) of the base layout is not in the netlist"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  if {[llength $halo]} {
    $inst setHalo {*}$halo
  }
}

foreach halo $layout_halos {
  lassign $halo x0 y0 x1 y1 soft density owner
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1 \
    {*}[expr {$owner eq "" ? {} : [list [$block findInst $owner]]}]]
  if {$soft} { $blockage setSoft }
  if {$density > 0} { $blockage setMaxDensity $density }
}

# ====================================================================
# Supply nets
# ====================================================================

# The nets exist before their pins, so that both come in the DEF
foreach supply $layout_supplies {
  lassign $supply name type
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# ====================================================================
# Pins
# ====================================================================

set signal_ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
set layout_signal_pins [lmap pin $layout_pins { expr {[lindex $pin 1] in {POWER GROUND} ? [continue] : [lindex $pin 0]} }]
set new_ports [lmap name $signal_ports { expr {$name in $layout_signal_pins ? [continue] : $name} }]
if {[llength $new_ports]} {
  error "ports without a pin in the base layout: $new_ports"
}

foreach pin $layout_pins {
  lassign $pin name type direction pieces
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" && $type in {POWER GROUND}} {
    set bterm [odb::dbBTerm_create [$block findNet $name] $name]
    $bterm setSigType $type
    $bterm setIoType $direction
    $bterm setSpecial
  }
  if {$bterm eq "NULL"} {
    error "pin $name of the base layout is not a port of the netlist"
  }
  foreach piece $pieces {
    lassign $piece status shapes
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $bpin [find_layer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus $status
  }
}

# ====================================================================
# Power grid
# ====================================================================

foreach via $layout_vias {
  lassign $via name rule values shapes
  if {[$block findVia $name] ne "NULL"} continue
  set copy [odb::dbVia_create $block $name]
  if {[llength $values]} {
    set params [odb::dbViaParams]
    dict for {field value} $values {
      if {[string match *Layer $field]} { set value [find_layer $value] }
      $params set$field $value
    }
    $copy setViaParams $params
    if {$rule ne ""} { $copy setViaGenerateRule [$tech findViaGenerateRule $rule] }
  } else {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $copy [find_layer $layer] $x0 $y0 $x1 $y1
    }
  }
}

set swires [lmap swire $layout_swires {
  lassign $swire name type
  odb::dbSWire_create [$block findNet $name] $type
}]

foreach shape $layout_shapes {
  set swire [lindex $swires [lindex $shape 0]]
  if {[lindex $shape 1] eq "via"} {
    lassign $shape index - kind name x y type
    set via [expr {$kind eq "block" ? [$block findVia $name] : [$tech findVia $name]}]
    odb::dbSBox_create $swire $via $x $y $type
  } else {
    lassign $shape index - layer x0 y0 x1 y1 type direction width
    odb::dbSBox_create $swire [find_layer $layer] $x0 $y0 $x1 $y1 $type $direction $width
  }
}

# ====================================================================
# Result
# ====================================================================

set core [$block getCoreArea]
puts [format "Floorplan: die %s, core %s, %d rows, %d macros, %d halos, %d pins, %d supply shapes" \
  $layout_die [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] [llength [$block getRows]] \
  [llength $layout_macros] [llength [$block getBlockages]] [llength $layout_pins] [llength $layout_shapes]]

file mkdir [file dirname $::env(FLOORPLAN_DEF)]
write_def $::env(FLOORPLAN_DEF)
