# ====================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ====================================================================

namespace eval ::scan_stitch {
  variable block [ord::get_db_block]
  variable scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
  variable clk_chains 7
}

# Netlist tracing
proc ::scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  return ""
}

proc ::scan_stitch::signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    if { [[$iterm getMTerm] getIoType] == $direction } {
      lappend pins $iterm
    }
  }
  return $pins
}

# One input and one output: a buffer or an inverter
proc ::scan_stitch::pass_through {inst} {
  set inputs [signal_pins $inst INPUT]
  if { [llength $inputs] == 1 && [llength [signal_pins $inst OUTPUT]] == 1 } {
    return [lindex $inputs 0]
  }
  return ""
}

proc ::scan_stitch::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    set source [driver $net]
    if { $source == "" } {
      return ""
    }
    if { [string match "*dbBTerm*" $source] } {
      return [$source getName]
    }
    set cell [$source getInst]
    if { [$cell findITerm GCLK] != "NULL" } {
      set input [$cell findITerm CLK]
    } else {
      set input [pass_through $cell]
    }
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc ::scan_stitch::is_scan_flop {inst} {
  variable scan_masters
  return [expr { [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0 }]
}

proc ::scan_stitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Follows a port's net through the port buffers
proc ::scan_stitch::buffered_input {net} {
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return $net
    }
    set cell [[lindex $loads 0] getInst]
    if { [pass_through $cell] == "" || [string match "*inv*" [[$cell getMaster] getName]] } {
      return $net
    }
    set next [[lindex [signal_pins $cell OUTPUT] 0] getNet]
    if { $next == "NULL" } {
      return $net
    }
    set net $next
  }
}

# Serpentine by rows: bands from south to north, alternating in x
proc ::scan_stitch::serpentine {units} {
  if { [llength $units] < 2 } {
    return $units
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [dict get $unit xy] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - $x0) }]
  set y0 [tcl::mathfunc::min {*}$ys]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - $y0) }]
  set bands [expr { max(1, round(sqrt([llength $units] * double($height) / $width))) }]

  set keyed {}
  foreach unit $units {
    lassign [dict get $unit xy] x y
    set band [expr { min($bands - 1, int(double($y - $y0) / $height * $bands)) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cuts units sorted by x into regions of balanced flip-flop counts
proc ::scan_stitch::regions {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [dict get $unit flops]]
  }
  if { $total < $count } {
    error "scan_stitch: $total flip-flops for $count chains"
  }
  set quotient [expr { $total / $count }]
  set extra [expr { $total % $count }]

  set regions {}
  set current {}
  set filled 0
  set target [expr { $quotient + ($extra > 0) }]
  set next 0
  while { $next < [llength $units] } {
    set unit [lindex $units $next]
    if { $filled + [llength [dict get $unit flops]] > $target } {
      # A synchronizer does not fit: the next single flip-flop closes the region
      for {set single [expr { $next + 1 }]} {$single < [llength $units]} {incr single} {
        if { [llength [dict get [lindex $units $single] flops]] == 1 } {
          break
        }
      }
      if { $single == [llength $units] } {
        error "scan_stitch: chains cannot be balanced around the synchronizers"
      }
      set units [linsert [lreplace $units $single $single] $next [lindex $units $single]]
      set unit [lindex $units $next]
    }
    lappend current $unit
    incr filled [llength [dict get $unit flops]]
    incr next
    if { $filled == $target } {
      lappend regions $current
      set current {}
      set filled 0
      set target [expr { $quotient + ([llength $regions] < $extra) }]
    }
  }
  if { [llength $current] > 0 } {
    lappend regions $current
  }
  return $regions
}

# Scan flip-flops by clock
set stitch_domains [dict create clk {} aclk {}]
set stitch_unknown {}
set stitch_flops {}
foreach stitch_inst [$::scan_stitch::block getInsts] {
  if { ![::scan_stitch::is_scan_flop $stitch_inst] } {
    continue
  }
  set stitch_root [::scan_stitch::clock_root $stitch_inst]
  if { ![dict exists $stitch_domains $stitch_root] } {
    lappend stitch_unknown "[$stitch_inst getName] ($stitch_root)"
    continue
  }
  dict set stitch_flops [$stitch_inst getName] $stitch_root
}
if { [llength $stitch_unknown] > 0 } {
  error "scan_stitch: flip-flops on no known clock: [lrange $stitch_unknown 0 9]"
}

set stitch_tie_net [$::scan_stitch::block findNet scan_tie_lo]
if { $stitch_tie_net == "NULL" } {
  error "scan_stitch: net scan_tie_lo not found; scan_insert.tcl must run first"
}
$stitch_tie_net setDoNotTouch 0
[$::scan_stitch::block findInst scan_tie_lo] setDoNotTouch 0
foreach stitch_name [dict keys $stitch_flops] {
  set stitch_scd [[$::scan_stitch::block findInst $stitch_name] findITerm SCD]
  if { [$stitch_scd getNet] != $stitch_tie_net } {
    error "scan_stitch: SCD of $stitch_name is already connected"
  }
}

# Synchronizer stages: the first stage is taken from a constant, a port or
# the other clock, and its Q feeds only the D of one flip-flop on its own
# clock. The two stages stay next to each other, so that no chain ends on
# a first stage and its Q gains no other load in functional mode.
set stitch_next [dict create]
dict for {stitch_name stitch_root} $stitch_flops {
  set stitch_inst [$::scan_stitch::block findInst $stitch_name]
  set stitch_q [[$stitch_inst findITerm Q] getNet]
  if { $stitch_q == "NULL" } {
    continue
  }
  set stitch_loads {}
  foreach stitch_iterm [$stitch_q getITerms] {
    if { [$stitch_iterm isInputSignal] } {
      lappend stitch_loads $stitch_iterm
    }
  }
  if { [llength $stitch_loads] != 1 || [llength [$stitch_q getBTerms]] > 0 } {
    continue
  }
  set stitch_load [lindex $stitch_loads 0]
  set stitch_second [[$stitch_load getInst] getName]
  if { [[$stitch_load getMTerm] getName] != "D" || ![dict exists $stitch_flops $stitch_second] ||
       [dict get $stitch_flops $stitch_second] != $stitch_root } {
    continue
  }

  set stitch_source [::scan_stitch::driver [[$stitch_inst findITerm D] getNet]]
  if { $stitch_source == "" || [string match "*dbBTerm*" $stitch_source] } {
    dict set stitch_next $stitch_name $stitch_second
    continue
  }
  set stitch_cell [$stitch_source getInst]
  set stitch_source_name [$stitch_cell getName]
  if { [string match "sg13g2_tie*" [[$stitch_cell getMaster] getName]] ||
       ([dict exists $stitch_flops $stitch_source_name] &&
        [dict get $stitch_flops $stitch_source_name] != $stitch_root) } {
    dict set stitch_next $stitch_name $stitch_second
  }
}

# Units: single flip-flops and synchronizers, placed at their first stage
set stitch_seconds [dict values $stitch_next]
set stitch_units [dict create clk {} aclk {}]
dict for {stitch_name stitch_root} $stitch_flops {
  if { [lsearch -exact $stitch_seconds $stitch_name] >= 0 } {
    continue
  }
  set stitch_members [list $stitch_name]
  set stitch_last $stitch_name
  while { [dict exists $stitch_next $stitch_last] } {
    set stitch_last [dict get $stitch_next $stitch_last]
    lappend stitch_members $stitch_last
  }
  set stitch_xy [::scan_stitch::center [$::scan_stitch::block findInst $stitch_name]]
  dict lappend stitch_units $stitch_root [dict create flops $stitch_members xy $stitch_xy]
}

# Chain order
set stitch_by_x [lsort -integer -command {apply {{a b} {
  expr { [lindex [dict get $a xy] 0] - [lindex [dict get $b xy] 0] }
}}} [dict get $stitch_units clk]]
set stitch_chains {}
foreach stitch_region [::scan_stitch::regions $stitch_by_x $::scan_stitch::clk_chains] {
  set stitch_order {}
  foreach stitch_unit [::scan_stitch::serpentine $stitch_region] {
    lappend stitch_order {*}[dict get $stitch_unit flops]
  }
  lappend stitch_chains [list clk $stitch_order]
}
if { [llength $stitch_chains] != $::scan_stitch::clk_chains } {
  error "scan_stitch: [llength $stitch_chains] chains on clk, expected $::scan_stitch::clk_chains"
}
set stitch_order {}
foreach stitch_unit [::scan_stitch::serpentine [dict get $stitch_units aclk]] {
  lappend stitch_order {*}[dict get $stitch_unit flops]
}
if { [llength $stitch_order] == 0 } {
  error "scan_stitch: no scan flip-flop on aclk"
}
lappend stitch_chains [list aclk $stitch_order]

# Wiring
set stitch_and [[ord::get_db] findMaster sg13g2_and2_1]
set stitch_mode_port [$::scan_stitch::block findBTerm scan_mode]
if { $stitch_mode_port == "NULL" || [$stitch_mode_port getNet] == "NULL" } {
  error "scan_stitch: port scan_mode has no net"
}
set stitch_mode_net [::scan_stitch::buffered_input [$stitch_mode_port getNet]]

set stitch_report {}
for {set stitch_index 0} {$stitch_index < [llength $stitch_chains]} {incr stitch_index} {
  lassign [lindex $stitch_chains $stitch_index] stitch_clock stitch_order

  # scan_in to the first SCD
  set stitch_in_port [$::scan_stitch::block findBTerm "scan_in\[$stitch_index\]"]
  if { $stitch_in_port == "NULL" } {
    error "scan_stitch: port scan_in\[$stitch_index\] not found"
  }
  set stitch_net [$stitch_in_port getNet]
  if { $stitch_net == "NULL" } {
    set stitch_net [odb::dbNet_create $::scan_stitch::block "scan_in\[$stitch_index\]"]
    $stitch_in_port connect $stitch_net
  }
  set stitch_net [::scan_stitch::buffered_input $stitch_net]

  # Q to the next SCD
  set stitch_position 0
  foreach stitch_name $stitch_order {
    set stitch_inst [$::scan_stitch::block findInst $stitch_name]
    set stitch_scd [$stitch_inst findITerm SCD]
    $stitch_scd disconnect
    $stitch_scd connect $stitch_net
    set stitch_q [$stitch_inst findITerm Q]
    set stitch_net [$stitch_q getNet]
    if { $stitch_net == "NULL" } {
      set stitch_net [odb::dbNet_create $::scan_stitch::block "scan_q_${stitch_index}_${stitch_position}"]
      $stitch_q connect $stitch_net
    }
    incr stitch_position
  }

  # scan_out must read 0 in functional mode, so the last Q passes an AND
  # with scan_mode. It replaces the tie-off that synthesis left.
  set stitch_out_port [$::scan_stitch::block findBTerm "scan_out\[$stitch_index\]"]
  if { $stitch_out_port == "NULL" } {
    error "scan_stitch: port scan_out\[$stitch_index\] not found"
  }
  set stitch_sink $stitch_out_port
  set stitch_out_net [$stitch_out_port getNet]
  while { $stitch_out_net != "NULL" } {
    set stitch_source [::scan_stitch::driver $stitch_out_net]
    if { $stitch_source == "" || [string match "*dbBTerm*" $stitch_source] } {
      break
    }
    set stitch_cell [$stitch_source getInst]
    set stitch_input [::scan_stitch::pass_through $stitch_cell]
    if { $stitch_input == "" || [string match "*inv*" [[$stitch_cell getMaster] getName]] } {
      break
    }
    set stitch_sink $stitch_input
    set stitch_out_net [$stitch_input getNet]
  }
  set stitch_tie ""
  if { $stitch_out_net != "NULL" } {
    set stitch_source [::scan_stitch::driver $stitch_out_net]
    if { $stitch_source != "" && ![string match "*dbBTerm*" $stitch_source] } {
      set stitch_tie [$stitch_source getInst]
    }
    if { $stitch_tie == "" || ![string match "sg13g2_tielo*" [[$stitch_tie getMaster] getName]] } {
      error "scan_stitch: scan_out\[$stitch_index\] is not tied low"
    }
  }

  set stitch_gate_name "scan_out_and_$stitch_index"
  set stitch_gate [odb::dbInst_create $::scan_stitch::block $stitch_and $stitch_gate_name]
  set stitch_gate_net [odb::dbNet_create $::scan_stitch::block "scan_out_gated\[$stitch_index\]"]
  [$stitch_gate findITerm A] connect $stitch_net
  [$stitch_gate findITerm B] connect $stitch_mode_net
  [$stitch_gate findITerm X] connect $stitch_gate_net
  $stitch_sink disconnect
  $stitch_sink connect $stitch_gate_net
  lassign [::scan_stitch::center $stitch_inst] stitch_x stitch_y
  $stitch_gate setLocation $stitch_x $stitch_y
  $stitch_gate setPlacementStatus PLACED

  if { $stitch_tie != "" && [llength [$stitch_out_net getITerms]] + [llength [$stitch_out_net getBTerms]] == 1 } {
    odb::dbInst_destroy $stitch_tie
    odb::dbNet_destroy $stitch_out_net
  }

  lappend stitch_report [list $stitch_index $stitch_clock [llength $stitch_order] \
    [string map {\\ ""} [lindex $stitch_order 0]] [string map {\\ ""} [lindex $stitch_order end]]]
}

# The temporary tie has no load left
set stitch_tie_net [$::scan_stitch::block findNet scan_tie_lo]
if { [llength [$stitch_tie_net getITerms]] != 1 } {
  error "scan_stitch: SCD pins left on scan_tie_lo"
}
odb::dbInst_destroy [$::scan_stitch::block findInst scan_tie_lo]
odb::dbNet_destroy $stitch_tie_net

# Chain report
if { [info exists ::env(SCAN_CHAIN_REPORT)] } {
  set stitch_file $::env(SCAN_CHAIN_REPORT)
} elseif { [info exists ::env(REPORTS_DIR)] } {
  set stitch_file $::env(REPORTS_DIR)/scan_chains.txt
} else {
  set stitch_file scan_chains.txt
}
file mkdir [file dirname $stitch_file]
set stitch_channel [open $stitch_file w]
puts $stitch_channel [format "%-6s %-6s %-7s %-40s %s" "#chain" clock length first last]
foreach stitch_line $stitch_report {
  puts $stitch_channel [format "%-6s %-6s %-7s %-40s %s" {*}$stitch_line]
  puts [format "scan_stitch: chain %d on %-4s %5d flip-flops" {*}[lrange $stitch_line 0 2]]
}
close $stitch_channel
puts "scan_stitch: chain report in $stitch_file"
