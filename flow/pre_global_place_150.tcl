# ====================================================================
# pre_global_place_150.tcl
# Final placement hook with the SRAM lead
# ====================================================================

source [file join [file dirname [info script]] pre_global_place_final.tcl]

# ====================================================================
# SRAM lead as ideal latency
# ====================================================================

# The placer sees ideal clocks. Without the lead every SRAM read would
# show the whole shortfall that the tree's early SRAM branch removes, and
# the placer would spend its effort on paths that no placement can mend.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $::env(SRAM_CLOCK_PINS) {
    if {[$inst findITerm $pin_name] ne "NULL"} {
      lappend sram_clock_pins [get_pins [$inst getName]/$pin_name]
    }
  }
}
if {[llength $sram_clock_pins] != 18} {
  error "pre_global_place_150: [llength $sram_clock_pins] SRAM clock pins, not 18"
}
set_clock_latency -$::env(SRAM_CLOCK_IDEAL_LEAD) $sram_clock_pins
puts "pre_global_place_150: [llength $sram_clock_pins] SRAM clock pins $::env(SRAM_CLOCK_IDEAL_LEAD) ns ahead"

# ====================================================================
# SRAM read data
# ====================================================================

# The derated lead is measured from each read bit to its one capture
# register, so the repairs may put no buffer on a read data net.
set read_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_DOUT\[\d+\]$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    $net setDoNotTouch 1
    incr read_nets
  }
}
if {$read_nets != $::env(SRAM_READ_BITS)} {
  error "pre_global_place_150: $read_nets read data nets, not $::env(SRAM_READ_BITS)"
}
puts "pre_global_place_150: $read_nets read data nets held against buffering"
