# ====================================================================
# netlist_copy.tcl
# Netlist of a placed block without scan outputs
# ====================================================================

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Scan outputs
set removed 0
foreach port [$block getBTerms] {
  if { [string match "scan_out*" [$port getName]] } {
    $port disconnect
    odb::dbBTerm_destroy $port
    incr removed
  }
}
puts "netlist_copy: $removed scan outputs removed"

# Two flip-flops trade their D inputs, for the failing run
if { [info exists ::env(EQUIV_BREAK)] && $::env(EQUIV_BREAK) } {
  set flops {}
  # A spare flip-flop's D hangs on a tie cell, and two of them swapped
  # change nothing, so only the design's own flops with a driven D are
  # taken
  foreach inst [$block getInsts] {
    set pin [$inst findITerm D]
    if { [$inst findITerm SCD] == "NULL" || [$pin getNet] == "NULL" || [string match "spare_*" [$inst getName]] } {
      continue
    }
    set tied 0
    foreach iterm [[$pin getNet] getITerms] {
      if { [$iterm isOutputSignal] && [string match "*tie*" [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
    if { !$tied } {
      lappend flops $inst
    }
  }
  set first [lindex $flops 0]
  foreach second [lrange $flops 1 end] {
    if { [[$second findITerm D] getNet] != [[$first findITerm D] getNet] } {
      break
    }
  }
  set net_first [[$first findITerm D] getNet]
  set net_second [[$second findITerm D] getNet]
  [$first findITerm D] disconnect
  [$second findITerm D] disconnect
  [$first findITerm D] connect $net_second
  [$second findITerm D] connect $net_first
  puts "netlist_copy: D of [$first getName] and [$second getName] swapped"
}

write_verilog $::env(EQUIV_NETLIST)
