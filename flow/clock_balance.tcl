# ====================================================================
# clock_balance.tcl
# SRAM lead and aclk insertion delay, tuned at the roots
# ====================================================================

# Arrivals are aimed at the first (slow) corner. The procs are shared by
# the post-tree and post-global-route hooks.
set ::balance_corner [lindex $::env(CORNERS) 0]
set ::clock_pad_cell sg13g2_buf_2

# ====================================================================
# Clock arrivals
# ====================================================================

# Rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
  if {![regexp $pattern $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising $clock arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Input pins on a net
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc macro_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { lappend names [$master getName] }
    }
  }
  return $names
}

# Clock pins of the rising-edge registers, without the SRAMs
proc register_clock_pins {clock} {
  set macros [macro_masters]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} { lappend pins $pin }
  }
  return $pins
}

# SRAM clock pins that are connected
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $::env(SRAM_CLOCK_PINS) && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc collect_sinks {} {
  set ::clk_pins  [register_clock_pins clk]
  set ::aclk_pins [register_clock_pins aclk]
  set ::sram_pins [sram_clock_pins]
}

# Time that the SRAM branch and the aclk tree must still be delayed
proc sram_gap {} {
  expr {[mean_arrival $::clk_pins clk $::balance_corner] - $::env(SRAM_CLOCK_LEAD)
        - [mean_arrival $::sram_pins clk $::balance_corner]}
}
proc aclk_gap {} {
  expr {[mean_arrival $::clk_pins clk $::balance_corner] - [mean_arrival $::aclk_pins aclk $::balance_corner]}
}

# ====================================================================
# Delay chains
# ====================================================================

# A branch's delay chain runs from its clock port through buffers named
# with its prefix to the branch's root pin. The SRAM branch's root is the
# cell sram_clock_root. Any other branch's roots are the loads that belong
# to neither chain of the SRAM branch. A port net can drive more than one
# root, such as a spare clock gate beside the tree, and the chain then
# delays all of them.
proc delay_chain {port prefix} {
  set net  [[[ord::get_db_block] findBTerm $port] getNet]
  set pads {}
  while {1} {
    set next  ""
    set roots {}
    foreach iterm [input_loads $net] {
      set name [[$iterm getInst] getName]
      if {[string match ${prefix}* $name]} {
        set next $iterm
      } elseif {$prefix eq "sram_clock_delay" ? $name eq "sram_clock_root" : ![string match sram_clock* $name]} {
        lappend roots $iterm
      }
    }
    if {$next eq ""} break
    lappend pads [$next getInst]
    foreach iterm [[$next getInst] getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
  }
  if {[llength $roots] == 0} { error "no root at the end of the $prefix chain from $port" }
  return [list $pads $roots]
}

# One more buffer, right before the roots
proc add_pad {port prefix} {
  lassign [delay_chain $port $prefix] pads roots
  set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
  set location [lmap value [[[lindex $roots 0] getInst] getLocation] { expr {double($value) / $dbu} }]
  set pins     [lmap root $roots { get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]" }]
  insert_buffer -buffer_cell $::clock_pad_cell -load_pins $pins \
    -buffer_name $prefix -net_name $prefix -location $location
}

# The buffer next to the root taken out, its loads moved to its input net
proc drop_pad {port prefix} {
  lassign [delay_chain $port $prefix] pads roots
  set pad [lindex $pads end]
  foreach iterm [$pad getITerms] {
    if {[$iterm isInputSignal]} { set in [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $pad} continue
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out
}

proc pad_count {port prefix} { llength [lindex [delay_chain $port $prefix] 0] }

# Buffers go in or out of one chain, one at a time, while the gap still
# exceeds half of the last buffer's delay. sign is 1 where a buffer in
# the chain closes a positive gap. edit wraps each change, for instance
# in an incremental global route, and brings the parasitics up to date.
proc tune_chain {port prefix gap_command sign edit} {
  set step  0.08
  set moves 0
  set gap   [{*}$gap_command]
  while {abs($gap) > $step / 2.0} {
    if {$gap * $sign > 0} {
      set change [list add_pad $port $prefix]
    } elseif {[pad_count $port $prefix] > 0} {
      set change [list drop_pad $port $prefix]
    } else {
      break
    }
    {*}$edit $change
    set before $gap
    set gap    [{*}$gap_command]
    set step   [expr {abs($before - $gap)}]
    if {$step < 0.005} { error "$prefix: a buffer changed the gap by [format %.3f $step] ns" }
    if {[incr moves] > 40} { error "$prefix: 40 changes left a gap of [format %.3f $gap] ns" }
  }
  return [list $moves $gap]
}

# SRAM branch ahead of the register mean by the lead. The chain that works
# against the gap loses its buffers first, then the other one gets more.
proc balance_sram {edit} {
  if {[sram_gap] > 0} {
    set chains {clk_register_delay -1 sram_clock_delay 1}
  } else {
    set chains {sram_clock_delay 1 clk_register_delay -1}
  }
  set moves 0
  foreach {prefix sign} $chains {
    lassign [tune_chain clk $prefix sram_gap $sign $edit] count gap
    incr moves $count
  }
  puts [format "clock_balance: %d changes at the clk roots, SRAM lead %.3f ns off" $moves $gap]
}

# aclk registers at the clk register mean, so that paths between the two
# domains need no hold repair
proc balance_aclk {edit} {
  lassign [tune_chain aclk aclk_delay aclk_gap 1 $edit] moves gap
  puts [format "clock_balance: %d changes ahead of the aclk tree, %.3f ns off the clk register mean" $moves $gap]
}

proc report_balance {} {
  foreach corner $::env(CORNERS) {
    puts [format "clock_balance: %-4s mean arrival clk registers %.3f, SRAM pins %.3f, aclk registers %.3f ns" \
      $corner [mean_arrival $::clk_pins clk $corner] [mean_arrival $::sram_pins clk $corner] \
      [mean_arrival $::aclk_pins aclk $corner]]
  }
}
