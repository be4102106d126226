# ====================================================================
# check_routes.tcl
# Rule and antenna checks of a routed database
# ====================================================================

read_db $::env(CHECK_ODB)
set report $::env(CHECK_REPORT)

drt::check_drc -output_file $report
set in [open $report]
set markers [regexp -all -line {^\s*violation type} [read $in]]
close $in

set antennas [check_antennas -report_file [file rootname $report]_antennas.rpt]

puts "check_routes: $markers markers, $antennas antenna violations"
if {$markers || $antennas} { error "the routed database breaks rules, see $report" }
