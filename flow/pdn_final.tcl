# ====================================================================
# pdn_final.tcl
# Power grid of the final revision, kept from the base
# ====================================================================

# The grid came in with the floorplan DEF, so nothing is built here. The
# flops swapped by the scan step are joined to the supplies, and the
# grid is counted layer by layer.
read_db $::env(RESULTS_DIR)/2_3_floorplan_tapcell.odb
set block [ord::get_db_block]

global_connect

# ====================================================================
# Check
# ====================================================================

set missing {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set counts [dict create]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { dict incr counts [[$sbox getTechLayer] getName] }
      }
    }
  }
  foreach layer {Metal1 Metal5 TopMetal1} {
    if {![dict exists $counts $layer]} { lappend missing "$name on $layer" }
  }
  set pin [$block findBTerm $name]
  if {$pin eq "NULL" || ![llength [$pin getBPins]]} { lappend missing "$name pin" }
  puts "pdn_final: $name [lsort -stride 2 -index 0 $counts]"
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { lappend missing "$unconnected supply pins of cells unconnected" }

if {[llength $missing]} {
  error "pdn_final: [join $missing {, }]"
}

write_db $::env(RESULTS_DIR)/2_4_floorplan_pdn.odb
