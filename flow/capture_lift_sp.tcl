# ====================================================================
# capture_lift_sp.tcl
# Pin channel rows opened after the timing-driven placement
# ====================================================================

# The channel rows are closed only while the registers find their places.
# Left closed, the buffers that repair and hold fixing put on the write
# data and mask nets were legalized into the band below a bank, about
# 300 um round the bank from its pins, and four pins missed their 0.6 ns
# slew limit. Opened here, the legalizer puts them beside the pins and
# moves no register into the channel.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(40.0 * $dbu)}]
if {[info exists ::env(MACRO_PLACE_HALO)] && [llength $::env(MACRO_PLACE_HALO)] > 0} {
  set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
}
set lift_reach [expr {round(90.0 * $dbu)}]

set lift_channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(HISTORY_SRAM)} continue
  set box [$inst getBBox]
  set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
  if {[$pin yMin] + [$pin yMax] > [$box yMin] + [$box yMax]} {
    lappend lift_channels [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $lift_reach}]]
  } else {
    lappend lift_channels [list [$box xMin] [expr {[$box yMin] - $lift_reach}] [$box xMax] [expr {[$box yMin] - $halo}]]
  }
}

set lift_count 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} continue
  foreach channel $lift_channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbBlockage_destroy $blockage
      incr lift_count
      break
    }
  }
}
if {$lift_count == 0} {
  error "capture_lift_sp: no channel row blockage found"
}
puts "capture_lift_sp: $lift_count channel row spans opened"
