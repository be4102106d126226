# ====================================================================
# eco.tcl
# Incremental repair and reroute of the routed block
# ====================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]

# ====================================================================
# What is left
# ====================================================================

# Ends under the hold margin count as left, so that a round also restores
# the margin into the SRAMs that the extracted wires took.
proc left_to_repair {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set limits [regexp -all -line {VIOLATED} $text]
  puts [format "eco: setup %.3f ns, hold %.3f ns, %d limit violations" $setup $hold $limits]
  return [expr {$setup < 0.0 || $hold < $::env(HOLD_SLACK_MARGIN) || $limits > 0}]
}

if {![left_to_repair]} {
  puts "eco: nothing to repair"
  exit
}

# ====================================================================
# Repair
# ====================================================================

# Only cells that the repair adds or resizes may move. The others are
# locked around the legalization and placed again after it.
remove_fillers
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are taken up
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# ====================================================================
# Route, fill and write
# ====================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rules again
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file mkdir [file dirname $::env(ECO_OUT)]
write_db $::env(ECO_OUT)
write_sdc [file rootname $::env(ECO_OUT)].sdc
