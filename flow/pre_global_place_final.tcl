# ====================================================================
# pre_global_place_final.tcl
# Room round the descriptor table
# ====================================================================

# DESC_C adds 144 flip-flops to the descriptor table of the register
# file, whose 16 entries are all read through the layer select. At the
# base density its registers packed above the requantizer and left gcell
# edges over capacity there at global route, so they keep two free sites
# on each side in placement.
set descriptor_registers [get_cells {u_regs.g_layer*}]
if {[llength $descriptor_registers] == 0} {
  error "pre_global_place_final: no descriptor register found"
}
set_placement_padding -instances $descriptor_registers -left 2 -right 2
puts "pre_global_place_final: [llength $descriptor_registers] descriptor registers padded"

# ====================================================================
# Strap columns
# ====================================================================

# The rails join each TopMetal1 strap through via stacks at every row,
# which take vertical tracks from Metal2 to Metal5 in the gcell column
# under the strap. The edges over capacity in the central column lay
# there, so cells are placed at half density in a band round each strap.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set band_margin [expr {round(4.0 * $dbu)}]
set strap_bands {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDX] >= [$box getDY]} continue
      lappend strap_bands [list [expr {[$box xMin] - $band_margin}] [expr {[$box xMax] + $band_margin}]]
    }
  }
}
if {[llength $strap_bands] == 0} {
  error "pre_global_place_final: no TopMetal1 strap found"
}
foreach band [lsort -unique $strap_bands] {
  set blockage [odb::dbBlockage_create $block [lindex $band 0] [$core yMin] [lindex $band 1] [$core yMax]]
  $blockage setMaxDensity 50.0
}
puts "pre_global_place_final: [llength [lsort -unique $strap_bands]] strap bands at half density"
