# ====================================================================
# pre_detail_route_final.tcl
# Spare-reach blockages lifted before the fill cells
# ====================================================================

# The row spans closed for the spare reach before global placement must
# not stay empty: the filler skips blocked sites, and a bare span between
# cells breaks the kit's extra rules on NWell notches and pSD area. No
# cell is placed after this step, so the spans are opened and filled.
set block      [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height getDY]
set lifted 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0 || [$box getDY] != $row_height} continue
  odb::dbBlockage_destroy $blockage
  incr lifted
}
if {$lifted == 0} {
  error "pre_detail_route_final: no spare-reach blockage found"
}
puts "pre_detail_route_final: $lifted spare-reach blockages lifted"

source [file join [file dirname [info script]] pre_detail_route.tcl]
