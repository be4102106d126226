# ====================================================================
# port_registers_150.tcl
# Feature port registers fixed at their pins
# ====================================================================

source [file join [file dirname [info script]] reset_sync_final.tcl]

# The feature ports leave 1.27 ns inside the block at 150 MHz. Left free,
# the valid register followed its loads 0.86 mm into the core, and the
# route from feat_valid missed setup at the tree stage. Each register that
# takes a feature input straight from its pin, or drives feat_ready, is
# therefore held FIRM on the free site nearest its pin, as the reset
# synchronizers' first stages are.
set port_patterns [expr {[info exists ::env(PORT_REGISTER_PORTS)] ? $::env(PORT_REGISTER_PORTS) : ""}]
if {[llength $port_patterns] == 0} {
  error "port_registers_150: PORT_REGISTER_PORTS names no port"
}

# ====================================================================
# Registers
# ====================================================================

# An input's register has the port's net on D, an output's has it on Q.
set registers {}
foreach pattern $port_patterns {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "port_registers_150: no port matches $pattern"
  }
  foreach port $ports {
    set bterm [sta::sta_to_db_port $port]
    set net   [$bterm getNet]
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} continue
      set pin_name [[$iterm getMTerm] getName]
      if {($pin_name eq "D" && [$bterm getIoType] eq "INPUT") || ($pin_name eq "Q" && [$bterm getIoType] eq "OUTPUT")} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "port_registers_150: [llength $found] registers on [$bterm getName], expected 1"
    }
    lappend registers [lindex $found 0] $bterm
  }
}

# ====================================================================
# Placement
# ====================================================================

# The same search as for the synchronizers, with the sites that they and
# the earlier registers took added to the obstacles
set placed 0
set farthest 0.0
foreach {inst bterm} $registers {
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
    error "port_registers_150: no free site within 100 um of [$bterm getName] for [$inst getName]"
  }

  lassign $best x0 y0 orient
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  lappend obstacles [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
  incr placed
  set farthest [expr {max($farthest, $best_distance / $dbu)}]
}
puts [format "port_registers_150: %d port registers fixed at their pins, farthest %.1f um" $placed $farthest]
