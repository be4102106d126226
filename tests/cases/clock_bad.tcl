# ====================================================================
# clock_bad.tcl
# Clock tree copy with a late SRAM branch
# ====================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# The SRAM branch's root takes its clock from a leaf of the register tree
# instead of the port, so the SRAM pins are clocked after the registers.
set root [$block findInst sram_clock_root]
if {$root eq "NULL"} { error "clock_bad: no sram_clock_root in $::env(GOOD_DB)" }

# A capture register of an SRAM read port is on clk for sure
set leaf ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {[$load isInputSignal] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set leaf [$clock_pin getNet]
        break
      }
    }
    if {$leaf ne ""} break
  }
  if {$leaf ne ""} break
}
if {$leaf eq ""} { error "clock_bad: no capture register of an SRAM found" }

foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $leaf
  }
}
puts "clock_bad: sram_clock_root now hangs on [$leaf getName]"
write_db $::env(BAD_DB)
