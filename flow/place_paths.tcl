# ====================================================================
# place_paths.tcl
# Worst placed paths by class, slow corner
# ====================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# ====================================================================
# SRAM lead as ideal latency
# ====================================================================

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $::env(SRAM_CLOCK_PINS) {
    if {[$inst findITerm $pin_name] ne "NULL"} {
      lappend sram_clock_pins [get_pins [$inst getName]/$pin_name]
    }
  }
}
set expected_pins [expr {[info exists ::env(SRAM_CLOCK_PIN_COUNT)] ? $::env(SRAM_CLOCK_PIN_COUNT) : 18}]
if {[llength $sram_clock_pins] != $expected_pins} {
  error "place_paths: [llength $sram_clock_pins] SRAM clock pins, not $expected_pins"
}
set lead $::env(SRAM_CLOCK_IDEAL_LEAD)
set_clock_latency -$lead $sram_clock_pins
estimate_parasitics -placement

# ====================================================================
# Classes
# ====================================================================

# The first class whose pattern matches wins. Each pattern is matched
# against "start -> end", with a port written as its name and a macro's
# pin as "macro".
set classes {
  "SRAM read"                {macro -> *}
  "SRAM input"               {* -> macro}
  "reset input"              {rst_n -> * aresetn -> *}
  "feature port"             {feat_* -> * * -> feat_*}
  "result port"              {res_* -> * * -> res_* * -> irq}
  "AXI port"                 {axi_* -> * * -> axi_*}
  "register file to aclk"    {u_regs.* -> u_axi_slave.* u_axi_slave.* -> u_regs.*}
  "scale multiply"           {* -> u_requant.partial* * -> u_requant.product* * -> u_requant.residual_*}
  "rounding and saturation"  {* -> u_requant.*}
  "tap pointer"              {* -> u_tap_agu.* u_tap_agu.* -> *}
  "adder tree"               {* -> u_mac.*}
  "gather crossbar"          {* -> u_gather.*}
  "write-back"               {* -> u_writeback.*}
  "sequencer"                {* -> u_sequencer.*}
  "register file"            {* -> u_regs.*}
  "other"                    {* -> *}
}

proc pin_label {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  set name [get_full_name [$pin instance]]
  if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
    return macro
  }
  return $name
}

set period [get_property [get_clocks clk] period]
set paths  [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 -sort_by_slack]

array set count {}
array set worst {}
foreach path_end $paths {
  set start [pin_label [$path_end startpoint]]
  set end   [pin_label [$path_end endpoint]]
  foreach {class patterns} $classes {
    set found 0
    foreach {from arrow to} $patterns {
      if {[string match $from $start] && [string match $to $end]} { set found 1; break }
    }
    if {$found} break
  }
  incr count($class)
  if {[info exists worst($class)]} continue

  set path   [$path_end path]
  set levels 0
  foreach pin [$path pins] {
    if {[$pin is_driver] && ![$pin is_top_level_port] && [pin_label $pin] ne $start} {
      incr levels
    }
  }
  set worst($class) [list [sta::time_sta_ui [$path_end slack]] $levels \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}

# ====================================================================
# Report
# ====================================================================

set report [open $::env(PATHS_REPORT) w]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts $report [format "%-26s %s" "Database" [file tail $::env(PATHS_ODB)]]
puts $report [format "%-26s %.3f ns" "clk period" $period]
puts $report [format "%-26s %.3f ns" "SRAM ideal lead" $lead]
puts $report [format "%-26s %.3f ns (%.1f %% of the period)" "Worst slack" $wns [expr {100.0 * $wns / $period}]]
puts $report [format "%-26s %.3f ns" "TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-26s %d" "Endpoints read" [llength $paths]]
puts $report ""
puts $report [format "%-24s %8s %6s %9s  %s" Class Slack Levels Endpoints "Worst path"]
foreach {class patterns} $classes {
  if {![info exists worst($class)]} {
    puts $report [format "%-24s %8s %6s %9d" $class - - 0]
    continue
  }
  lassign $worst($class) slack levels from to
  puts $report [format "%-24s %8.3f %6d %9d  %s -> %s" $class $slack $levels $count($class) $from $to]
}
puts $report ""
if {$wns >= -0.05 * $period} {
  puts $report "PASS  placed-gate  worst slack within 5 % of the period"
} else {
  puts $report "FAIL  placed-gate  worst slack beyond 5 % of the period"
}
close $report
