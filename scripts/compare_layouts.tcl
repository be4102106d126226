# ====================================================================
# compare_layouts.tcl
# Outline, pins, macros and supply straps of two layouts
# ====================================================================

# Each layout comes as the floorplan data that flow/floorplan_data.tcl
# writes from its database, named by COMPARE_FIRST and COMPARE_SECOND.

set strap_layers {Metal5 TopMetal1}

set failures 0
proc report {group ok text {items {}}} {
  if {$ok} {
    puts [format "PASS  %-9s %s" $group $text]
    return
  }
  incr ::failures
  puts [format "FAIL  %-9s %s" $group $text]
  foreach item [lrange $items 0 19] {
    puts "        $item"
  }
  if {[llength $items] > 20} {
    puts "        ... [expr {[llength $items] - 20}] more"
  }
}

# Entries of two dictionaries that are missing on one side or differ
proc differences {first second} {
  set found {}
  dict for {key value} $first {
    if {![dict exists $second $key]} {
      lappend found "$key only in the first layout"
    } elseif {[dict get $second $key] ne $value} {
      lappend found "$key: $value against [dict get $second $key]"
    }
  }
  dict for {key value} $second {
    if {![dict exists $first $key]} {
      lappend found "$key only in the second layout"
    }
  }
  return $found
}

# ====================================================================
# Layouts
# ====================================================================

foreach side {first second} {
  set variable COMPARE_[string toupper $side]
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL  input     $variable is not set or names no readable file"
    exit 2
  }
  namespace eval $side [list source $::env($variable)]
  foreach name {layout_die layout_core layout_pins layout_macros layout_swires layout_shapes} {
    if {![info exists ${side}::$name]} {
      puts "FAIL  input     $::env($variable) holds no $name"
      exit 2
    }
  }
}
puts "compare_layouts: $first::layout_source against $second::layout_source"

# ====================================================================
# Outline
# ====================================================================

set problems {}
foreach {name variable} {die layout_die core layout_core} {
  if {[set first::$variable] ne [set second::$variable]} {
    lappend problems "$name ([set first::$variable]) against ([set second::$variable])"
  }
}
lassign $first::layout_die x0 y0 x1 y1
report outline [expr {[llength $problems] == 0}] \
  [format "die %.3f x %.3f um, core %s dbu" [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}] \
    $first::layout_core] $problems

# ====================================================================
# Pins
# ====================================================================

# Name, then type, direction and every piece's status, layers and boxes
foreach side {first second} {
  set pins($side) [dict create]
  foreach pin [set ${side}::layout_pins] {
    dict set pins($side) [lindex $pin 0] [lrange $pin 1 end]
  }
}
set problems [differences $pins(first) $pins(second)]
report pins [expr {[dict size $pins(first)] > 0 && [llength $problems] == 0}] \
  "[dict size $pins(first)] and [dict size $pins(second)] pins, names, layers, shapes and places" $problems

# ====================================================================
# Macros
# ====================================================================

foreach side {first second} {
  set macros($side) [dict create]
  foreach macro [set ${side}::layout_macros] {
    lassign $macro name master x y orient
    dict set macros($side) $name [list $master $x $y $orient]
  }
}
set problems [differences $macros(first) $macros(second)]
report macros [expr {[dict size $macros(first)] > 0 && [llength $problems] == 0}] \
  "[dict size $macros(first)] and [dict size $macros(second)] macros, names, locations and orientations" $problems

# ====================================================================
# Supply straps
# ====================================================================

# Wire shapes of the supply nets on the strap layers, counted by shape
foreach side {first second} {
  set straps($side) [dict create]
  foreach shape [set ${side}::layout_shapes] {
    lassign $shape index kind layer x0 y0 x1 y1 type
    if {$kind ne "wire" || $layer ni $strap_layers} continue
    set net [lindex [set ${side}::layout_swires] $index 0]
    dict incr straps($side) [list $net $layer $x0 $y0 $x1 $y1 $type]
  }
}
set counts {}
foreach net {VDD VSS} {
  foreach layer $strap_layers {
    set stripes [llength [lsearch -all -inline -glob [dict keys $straps(first)] "$net $layer * STRIPE"]]
    lappend counts "$net $layer $stripes"
  }
}
set problems [differences $straps(first) $straps(second)]
set nets_found [lsort -unique [lmap key [dict keys $straps(first)] { lindex $key 0 }]]
report straps [expr {$nets_found eq {VDD VSS} && [llength $problems] == 0}] \
  "[dict size $straps(first)] and [dict size $straps(second)] shapes on $strap_layers, stripes: [join $counts {, }]" \
  $problems

# ====================================================================
# Result
# ====================================================================

puts "compare_layouts: [expr {4 - $failures}] of 4 groups equal"
exit [expr {$failures > 0}]
