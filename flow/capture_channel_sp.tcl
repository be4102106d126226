# ====================================================================
# capture_channel_sp.tcl
# History capture registers and ties fixed in the pin channels
# ====================================================================

source [file join [file dirname [info script]] reset_sync_final.tcl]

# A 416.64 um channel holds 13 rows between the two banks' halos, about
# 5,400 um of row. The write, address and enable registers of two banks
# would fill it to about 75%, so only each bank's 32 capture registers
# and the tie cells of its pins stand there, held FIRM on the free site
# nearest their pin, from the bank's own side of the channel outward.
# The rest of the channel rows are closed before the timing-driven
# placement (capture_blockages_sp.tcl).
set history_master $::env(HISTORY_SRAM)

# The flow sources hooks inside a procedure, so the procedures below
# share the block and the obstacles through this namespace.
namespace eval ::capture_channel {}
set ::capture_channel::block     $block
set ::capture_channel::dbu       $dbu
set ::capture_channel::obstacles $obstacles
set ::capture_channel::reach     [expr {round(90.0 * $dbu)}]

# ====================================================================
# Cells of each bank
# ====================================================================

# The register whose D input is the bank's output bit, and every tie cell
# that drives a pin of the bank
proc capture_cells {macro} {
  set registers {}
  set ties {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin_name [[$iterm getMTerm] getName]
    if {[string match {A_DOUT*} $pin_name]} {
      set found {}
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        error "capture_channel_sp: [llength $found] capture registers on [$macro getName]/$pin_name, expected 1"
      }
      lappend registers [lindex $found 0] $iterm
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {[string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
          lappend ties $inst $iterm
        }
      }
    }
  }
  if {[llength $registers] != 64} {
    error "capture_channel_sp: [expr {[llength $registers] / 2}] capture registers on [$macro getName], expected 32"
  }
  return [list $registers $ties]
}

# ====================================================================
# Placement
# ====================================================================

# Rows of the channel on the bank's pin side, nearest the pins first
proc channel_rows {macro pin_y} {
  set block         $::capture_channel::block
  set channel_reach $::capture_channel::reach
  set box [$macro getBBox]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y0 [$row_box yMin]
    set y1 [$row_box yMax]
    if {$y1 <= [$box yMin] - $channel_reach || $y0 >= [$box yMax] + $channel_reach} continue
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} continue
    set pins_up [expr {2 * $pin_y > [$box yMin] + [$box yMax]}]
    if {$pins_up ? $y0 < [$box yMax] : $y1 > [$box yMin]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    lappend rows [list [expr {abs(($y0 + $y1) / 2 - $pin_y)}] $row]
  }
  return [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
}

# The free site nearest the pin over the channel rows, within the bank's
# width
proc place_near_pin {inst iterm rows macro} {
  upvar #0 ::capture_channel::obstacles obstacles
  set dbu $::capture_channel::dbu
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set pin    [$iterm getBBox]
  set pin_x  [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y  [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set bank   [$macro getBBox]
  set best ""
  set best_distance Inf
  foreach row $rows {
    set row_box [$row getBBox]
    set y0 [$row_box yMin]
    if {$y0 + $height > [$row_box yMax]} continue
    set row_distance [expr {abs($y0 + $height / 2 - $pin_y)}]
    if {$row_distance >= $best_distance} continue
    set site_width [[$row getSite] getWidth]
    set origin     [lindex [$row getOrigin] 0]
    set center_k   [expr {round(double($pin_x - $width / 2 - $origin) / $site_width)}]
    set limit      [expr {[$bank getDX] / $site_width}]
    foreach side {1 -1} {
      for {set step [expr {$side > 0 ? 0 : 1}]} {$step <= $limit} {incr step} {
        set x0 [expr {$origin + ($center_k + $side * $step) * $site_width}]
        if {$x0 < max([$row_box xMin], [$bank xMin]) || $x0 + $width > min([$row_box xMax], [$bank xMax])} continue
        set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
        if {![reset_sync_free $box $obstacles]} continue
        set distance [expr {hypot($x0 + $width / 2 - $pin_x, $row_distance)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x0 $y0 [$row getOrient] $box]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "capture_channel_sp: no free channel site for [$inst getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign $best x0 y0 orient box
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  lappend obstacles $box
  return [expr {$best_distance / double($dbu)}]
}

set banks 0
set placed_registers 0
set placed_ties 0
set farthest 0.0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $history_master} continue
  lassign [capture_cells $macro] registers ties
  set first [[lindex $registers 1] getBBox]
  set rows  [channel_rows $macro [expr {([$first yMin] + [$first yMax]) / 2}]]
  if {[llength $rows] == 0} {
    error "capture_channel_sp: no channel row beside [$macro getName]"
  }
  foreach {inst iterm} $registers {
    set farthest [expr {max($farthest, [place_near_pin $inst $iterm $rows $macro])}]
    incr placed_registers
  }
  foreach {inst iterm} $ties {
    if {[$inst isFixed]} continue
    place_near_pin $inst $iterm $rows $macro
    incr placed_ties
  }
  incr banks
}
if {$banks != 8} {
  error "capture_channel_sp: $banks history banks of $history_master found, expected 8"
}
puts [format "capture_channel_sp: %d capture registers and %d ties fixed in the channels of %d banks, capture registers at most %.1f um from their pins" \
  $placed_registers $placed_ties $banks $farthest]
