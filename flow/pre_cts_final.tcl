# ====================================================================
# pre_cts_final.tcl
# SRAM clock pins taken off the engine clock
# ====================================================================

# In the final revision the SRAM clock pins hang on the engine clock gate.
# The shared hook expects them on the clk port's net and takes them off
# the tree there, so they are moved to that net first. The post-tree hook
# builds their branch from the port as before and puts a copy of the
# engine gate at the branch's root.
set block      [ord::get_db_block]
set port_net   [[$block findBTerm clk] getNet]
set engine_net ""
set moved      0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} continue
    set net [$iterm getNet]
    if {$engine_net eq ""} { set engine_net $net }
    if {$net ne $engine_net} {
      error "[$inst getName] has its clock pins on [$net getName] and [$engine_net getName]"
    }
    $iterm disconnect
    $iterm connect $port_net
    incr moved
  }
}

# The net must come from a clock gate whose clock is the port's
set ::engine_gate ""
foreach iterm [$engine_net getITerms] {
  if {[$iterm isOutputSignal]} { set ::engine_gate [$iterm getInst] }
}
if {$::engine_gate eq "" || ![string match sg13g2_slgcp* [[$::engine_gate getMaster] getName]] ||
    [[$::engine_gate findITerm CLK] getNet] ne $port_net} {
  error "the SRAM clock net [$engine_net getName] is not driven by a clock gate on clk"
}
puts "pre_cts_final: $moved SRAM clock pins moved from [$engine_net getName] of [$::engine_gate getName] to clk"

source [file join [file dirname [info script]] pre_cts.tcl]
