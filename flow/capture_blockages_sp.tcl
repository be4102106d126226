# ====================================================================
# capture_blockages_sp.tcl
# Pin channel rows closed before the timing-driven placement
# ====================================================================

source [file join [file dirname [info script]] pre_global_place_final.tcl]

# Each row of a history bank's pin channel, on the side of its pins,
# that lies clear of the halos
# is closed with a hard blockage of one row, so that the write, address
# and enable registers, buffers and repairs stand at the channel's mouth.
# The capture registers, ties and spare clusters in those rows are FIRM
# already. The blockages are one row tall, so that the final's hook
# before detailed routing lifts them ahead of the fill cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(40.0 * $dbu)}]
if {[info exists ::env(MACRO_PLACE_HALO)] && [llength $::env(MACRO_PLACE_HALO)] > 0} {
  set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
}

set channel_halos {}
set channel_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend channel_halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[[$inst getMaster] getName] eq $::env(HISTORY_SRAM)} {
    set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
    lappend channel_banks [list $box [expr {[$pin yMin] + [$pin yMax] > [$box yMin] + [$box yMax]}]]
  }
}

set channel_reach [expr {round(90.0 * $dbu)}]
set channel_rows_closed [dict create]
set channel_spans [dict create]
foreach bank $channel_banks {
  lassign $bank box pins_up
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y0 [$row_box yMin]
    set y1 [$row_box yMax]
    if {$pins_up ? ($y0 < [$box yMax] || $y1 > [$box yMax] + $channel_reach) \
                 : ($y1 > [$box yMin] || $y0 < [$box yMin] - $channel_reach)} continue
    set x0 [expr {max([$row_box xMin], [$box xMin])}]
    set x1 [expr {min([$row_box xMax], [$box xMax])}]
    if {$x0 >= $x1} continue
    set in_halo 0
    foreach halo_box $channel_halos {
      lassign $halo_box hx0 hy0 hx1 hy1
      if {$y0 < $hy1 && $hy0 < $y1 && $x0 < $hx1 && $hx0 < $x1} { set in_halo 1; break }
    }
    if {$in_halo} continue
    dict set channel_rows_closed [list $x0 $y0 $x1 $y1] 1
  }
}

# The fixed cells in those rows stay outside the blockages, which the
# legalizer requires, so each row is closed in the spans between them.
set channel_fixed [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend channel_fixed [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach key [dict keys $channel_rows_closed] {
  lassign $key x0 y0 x1 y1
  set start $x0
  set row_spans [expr {[dict exists $channel_fixed $y0] ? [lsort -integer -index 0 [dict get $channel_fixed $y0]] : {}}]
  foreach span $row_spans {
    lassign $span fx0 fx1
    if {$fx1 <= $start || $fx0 >= $x1} continue
    if {$fx0 > $start} { dict set channel_spans [list $start $y0 $fx0 $y1] 1 }
    set start [expr {max($start, $fx1)}]
  }
  if {$start < $x1} { dict set channel_spans [list $start $y0 $x1 $y1] 1 }
}
foreach key [dict keys $channel_spans] {
  odb::dbBlockage_create $block {*}$key
}
if {[dict size $channel_spans] == 0} {
  error "capture_blockages_sp: no channel row found"
}
puts "capture_blockages_sp: [dict size $channel_rows_closed] channel rows closed in [dict size $channel_spans] spans beside [llength $channel_banks] history banks"
