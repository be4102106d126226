# ====================================================================
# clock_report.tcl
# Insertion delay and skew by clock and sink group
# ====================================================================

set corners $::env(CORNERS)
set lead    $::env(SRAM_CLOCK_LEAD)
set report  $::env(CLOCK_REPORT)

# The SRAM branch must lead the clk register mean by the planned time,
# and the aclk registers must meet that mean, both at the first (slow)
# corner. Port registers must stay within the window of the sign-off
# clock check for a block with macros, 3% of the period or 0.5 ns,
# whichever is wider, of their clock's mean at every corner.
set lead_tolerance 0.15
set aclk_tolerance 0.15
set port_window_share    0.03
set port_window_absolute 0.5

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(CLOCK_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $::env(CLOCK_PARASITICS) }
}

# ====================================================================
# Sink groups
# ====================================================================

set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macros [$master getName] }
  }
}

# Clock pins of the rising-edge registers of a clock, without the SRAMs
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macros} { lappend pins $pin }
  }
  return $pins
}

set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(SRAM_CLOCK_PINS) && [$iterm getNet] ne "NULL"} {
      lappend sram_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# Registers that capture from an input port or launch to an output port
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path_end endpoint]
  if {[$pin is_top_level_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $macros} { dict set port_registers [get_full_name $cell] 1 }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
  set pin [$path_end startpoint]
  if {[$pin is_top_level_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $macros} { dict set port_registers [get_full_name $cell] 1 }
}

set groups {}
foreach clock {clk aclk} {
  set pins  [register_pins $clock]
  set ports {}
  foreach pin $pins {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} { lappend ports $pin }
  }
  dict set groups "$clock registers" [list $clock $pins]
  dict set groups "$clock port registers" [list $clock $ports]
}
dict set groups "clk SRAM pins" [list clk $sram_pins]
foreach group {"clk SRAM pins" "clk port registers" "aclk port registers"} {
  if {![llength [lindex [dict get $groups $group] 1]]} { error "no sinks in the group $group" }
}

# ====================================================================
# Arrivals
# ====================================================================

# Rising-edge clock arrival at a pin, midway between early and late
proc arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2.0}]
}

set out [open $report w]
set failures 0
proc verdict {out ok text} {
  set line [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  puts $out $line
  puts $line
  if {!$ok} { incr ::failures }
}

puts $out "Database $::env(CLOCK_ODB), parasitics $::env(CLOCK_PARASITICS), arrivals in ns"
puts $out ""
puts $out [format "%-6s %-22s %6s %8s %8s %8s %8s" Corner Group Sinks Min Mean Max Skew]
foreach corner $corners {
  set means {}
  dict for {group entry} $groups {
    lassign $entry clock pins
    set times [lmap pin $pins { arrival $pin $clock $corner }]
    dict set arrivals $corner $group [dict create pins $pins times $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set means $group $mean
    puts $out [format "%-6s %-22s %6d %8.3f %8.3f %8.3f %8.3f" $corner $group [llength $times] \
      $low $mean $high [expr {$high - $low}]]
  }
  dict set corner_means $corner $means
}
puts $out ""

# ====================================================================
# Checks
# ====================================================================

foreach corner $corners {
  set means [dict get $corner_means $corner]
  set sram_lead   [expr {[dict get $means "clk registers"] - [dict get $means "clk SRAM pins"]}]
  set aclk_offset [expr {[dict get $means "aclk registers"] - [dict get $means "clk registers"]}]
  set limited [expr {$corner eq [lindex $corners 0]}]
  set text [format "sram-lead   %-4s SRAM pins %.3f ns ahead of the clk register mean" $corner $sram_lead]
  if {$limited} {
    verdict $out [expr {abs($sram_lead - $lead) <= $lead_tolerance}] \
      "$text ([format "%.2f +- %.2f" $lead $lead_tolerance])"
  } else {
    puts $out "INFO  $text"
  }
  set text [format "aclk-mean   %-4s aclk register mean %+.3f ns from the clk register mean" $corner $aclk_offset]
  if {$limited} {
    verdict $out [expr {abs($aclk_offset) <= $aclk_tolerance}] "$text ([format "+- %.2f" $aclk_tolerance])"
  } else {
    puts $out "INFO  $text"
  }
}

foreach corner $corners {
  set means [dict get $corner_means $corner]
  foreach clock {clk aclk} {
    set period [get_property [get_clocks $clock] period]
    set window [expr {max($port_window_share * $period, $port_window_absolute)}]
    set mean   [dict get $means "$clock registers"]
    set worst  0.0
    set worst_pin ""
    foreach pin [dict get $arrivals $corner "$clock port registers" pins] \
            time [dict get $arrivals $corner "$clock port registers" times] {
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin [get_full_name $pin]
      }
    }
    verdict $out [expr {abs($worst) <= $window}] \
      [format "port-window %-4s %-4s port registers, worst %+.3f ns from the mean at %s (window %.3f)" \
         $corner $clock $worst $worst_pin $window]
  }
}
close $out

if {$failures} { error "$failures clock checks failed, see $report" }
