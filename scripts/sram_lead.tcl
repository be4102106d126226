# ====================================================================
# sram_lead.tcl
# Derated SRAM lead at every capture register
# ====================================================================

set corners $::env(CORNERS)
set report  $::env(LEAD_REPORT)
set minimum $::env(SRAM_LEAD_DERATED_MIN)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LEAD_ODB)

set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(LEAD_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $::env(LEAD_PARASITICS) }
}

set out    [open $report w]
set failed 0
proc verdict {good text} {
  puts $::out "[expr {$good ? "PASS" : "FAIL"}]  $text"
  if {!$good} { set ::failed 1 }
}

# Rising clk arrival at a pin, early and late, with the derates applied
proc derated_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_lead: no rising clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# ====================================================================
# Capture registers
# ====================================================================

# Each read-data pin that has a load drives exactly one register's D pin.
# The history banks' port A only writes, so its read-data pins have none. The lead
# that the read gets there is the register's early clock arrival less
# the SRAM clock pin's late arrival, both derated as in the setup check,
# since the two branches share no clock path below the clk port.
set block   [ord::get_db_block]
set corner  [lindex $corners 0]
set pairs   0
set unread  0
set worst   {}
set nominal 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^([AB])_DOUT\[\d+\]$} $pin_name -> port]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set clock_pin [get_pins [$inst getName]/${port}_CLK]
    lassign [derated_arrival $clock_pin $corner] sram_early sram_late

    set captures {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} continue
      lappend captures $load_inst
    }
    if {[llength $captures] == 0} {
      incr unread
      continue
    }
    if {[llength $captures] != 1} {
      verdict 0 "capture     [$inst getName]/$pin_name drives [llength $captures] cells, not one register"
      continue
    }
    set register  [lindex $captures 0]
    set reg_clock [get_pins -quiet [$register getName]/CLK]
    if {[llength $reg_clock] != 1} {
      verdict 0 "capture     [$inst getName]/$pin_name drives [$register getName], which has no clock pin"
      continue
    }
    lassign [derated_arrival $reg_clock $corner] reg_early reg_late
    set lead [expr {$reg_early - $sram_late}]
    set nominal [expr {$nominal + ($reg_early + $reg_late) / 2.0 - ($sram_early + $sram_late) / 2.0}]
    incr pairs
    if {$worst eq "" || $lead < [lindex $worst 0]} {
      set worst [list $lead [$register getName] [$inst getName]/$pin_name]
    }
  }
}

set expected $::env(SRAM_READ_BITS)
verdict [expr {$pairs == $expected}] "capture     $pairs read-data pins drive a register, $unread drive nothing ($expected read bits)"
if {$pairs > 0} {
  lassign $worst lead register pin
  puts $out [format "lead        %-4s %d capture registers, mean nominal lead %.3f ns" \
    $corner $pairs [expr {$nominal / $pairs}]]
  verdict [expr {$lead >= $minimum}] [format \
    "sram-lead   %-4s derated lead %.3f ns at %s from %s (at least %.2f)" $corner $lead $register $pin $minimum]
}

# ====================================================================
# SRAM pin timing
# ====================================================================

# Setup at the SRAM inputs, which the lead costs, and hold at the capture
# registers, which the lead eats into at the fast corner
foreach corner $corners {
  set macro_inputs {}
  set macro_outputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal]} { lappend macro_inputs $pin } else { lappend macro_outputs $pin }
    }
  }
  foreach {kind delay objects} [list "input setup" max [list -to $macro_inputs] \
                                     "input hold"  min [list -to $macro_inputs] \
                                     "output hold" min [list -through $macro_outputs]] {
    set path [lindex [find_timing_paths -path_delay $delay -scene $corner {*}$objects -group_path_count 1] 0]
    if {$path eq ""} {
      verdict 0 "sram-pins   $corner $kind: no path found"
      continue
    }
    puts $out [format "sram-pins   %-4s %-12s %7.3f ns  %s -> %s" $corner $kind \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

close $out
if {$failed} { error "sram_lead: a check failed, see $report" }
