# ====================================================================
# report_timing.tcl
# Setup and hold of one mode at one corner
# ====================================================================

set stage  $::env(REPORT_STAGE)
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set reports $::env(REPORTS_DIR)

# One corner a session, so that no clock latency mixes two corners
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(REPORT_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $::env(REPORT_PARASITICS) }
}

# ====================================================================
# Slack
# ====================================================================

proc figure {command side} {
  set value [sta::time_sta_ui [sta::${command}_cmd $side]]
  if {abs($value) > 1e20} { error "no timed $side paths" }
  return $value
}

# Slew, capacitance and fanout limits that are broken
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set broken [regexp -all -line {VIOLATED} $limits]

set line [format "%-8s %-6s %-5s %9.3f %9.3f %9.3f %9.3f %6d" $stage $mode $corner \
  [figure worst_slack max] [figure total_negative_slack max] \
  [figure worst_slack min] [figure total_negative_slack min] $broken]

set out [open $reports/${stage}_timing_${mode}_${corner}.txt w]
puts $out $line
close $out
puts "timing: $line"

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_${mode}_${corner}_hold.rpt
set out [open $reports/${stage}_${mode}_${corner}_limits.rpt w]
puts -nonewline $out $limits
close $out
