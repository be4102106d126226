# ====================================================================
# report_stage.tcl
# Slow-corner timing, size and DEF of one stage
# ====================================================================

set stage   $::env(REPORT_STAGE)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Only the slow views are read, so every setup figure here is the slow
# corner's, with the derates and uncertainty of the functional SDC.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)

# Behind the tree the clocks are propagated, and the port budgets count
# from the registers' mean arrival.
set ::clock_tree_built [expr {$stage ni {floorplan global_place detail_place}}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ====================================================================
# Size
# ====================================================================

set cells      0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/${stage}_summary.rpt w]
puts $summary [format "%-22s %s" "Stage" $stage]
puts $summary [format "%-22s %d" "Standard cells" $cells]
puts $summary [format "%-22s %.0f um2" "Cell area" $cell_area]
puts $summary [format "%-22s %.0f um2" "Macro area" $macro_area]
puts $summary [format "%-22s %.0f um2" "Core area" $core_area]
puts $summary [format "%-22s %.1f %%" "Utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ====================================================================
# Timing, slow corner, functional mode
# ====================================================================

if {$stage ne "floorplan"} {
  set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
  switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default        { read_spef $parasitics }
  }

  puts $summary [format "%-22s %.3f ns" "Worst slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $summary [format "%-22s %.3f ns" "TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary ""
  puts $summary [format "%-9s %-6s %-8s %-8s %-44s %s" Slack Levels Arrival Group Start End]

  # Worst path to each of the five worst endpoints
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr shown] > 5} break
    set path  [$path_end path]
    set start [$path_end startpoint]
    set first [expr {[$start is_top_level_port] ? "" : [get_name [$start instance]]}]
    set levels 0
    foreach pin [$path pins] {
      if {[$pin is_driver] && ![$pin is_top_level_port] && [get_name [$pin instance]] ne $first} {
        incr levels
      }
    }
    puts $summary [format "%-9.3f %-6d %-8.3f %-8s %-44s %s" \
      [sta::time_sta_ui [$path_end slack]] $levels \
      [sta::time_sta_ui [$path_end data_arrival_time]] \
      [$path_end path_group] \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }

  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_paths.rpt
}
close $summary

# ====================================================================
# DEF for the pictures
# ====================================================================

write_def $::env(RESULTS_DIR)/$stage.def
