# ====================================================================
# eco_metal.tcl
# RESULTS_SENT mapped onto the base layout's spares
# ====================================================================

read_db $::env(ECO_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ====================================================================
# Netlist queries
# ====================================================================

# Names keep the escapes of their brackets. A register that the repair
# cloned carries a numbered suffix, and the original is taken.
proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $pattern $name] && ![regexp {__\d+$} $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco_metal: '$pattern' matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_metal: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco_metal: [$inst getName] has no output"
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The synchronized reset is the scan-bypass multiplexer behind the
# synchronizer's second stage. Its buffer tree reaches every register, and
# a change takes the reset from a leaf of that tree near its own cells.
# Synthesis may put a consensus gate behind the multiplexer, which reads
# the second stage and the reset port as well, and the tree then starts
# at that gate's output.
proc reset_root {synchronizer} {
  set second [find_inst "$synchronizer.second_stage*"]
  foreach load [signal_loads [pin_net $second Q]] {
    set cell [$load getInst]
    if {![string match "*mux2*" [[$cell getMaster] getName]]} {
      continue
    }
    set root [output_net $cell]
    set bypass_loads [signal_loads $root]
    if {[llength $bypass_loads] == 1} {
      set consensus [[lindex $bypass_loads 0] getInst]
      set master [[$consensus getMaster] getName]
      if {![string match "sg13g2_buf*" $master] && ![string match "sg13g2_inv*" $master] &&
          [$consensus findITerm RESET_B] eq "NULL"} {
        set root [output_net $consensus]
      }
    }
    return $root
  }
  error "eco_metal: no scan bypass found behind $synchronizer"
}

# The repair built the tree of buffers and inverter pairs. Each of its
# nets is kept with its polarity and depth.
proc reset_tree {root} {
  set nets [list [list $root 0 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net inverted level
    foreach load [signal_loads $net] {
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[string match "sg13g2_buf*" $master]} {
        lappend nets [list [output_net $cell] $inverted [expr {$level + 1}]]
      } elseif {[string match "sg13g2_inv*" $master]} {
        lappend nets [list [output_net $cell] [expr {!$inverted}] [expr {$level + 1}]]
      }
    }
  }
  return $nets
}

# A reset pin takes the nearest net that drives reset pins. Logic takes
# the net of the right polarity that is nearest counting each level of
# the tree as 150 um, so that its arrival stays early.
proc reset_net {name point} {
  lassign [dict get $::reset_signals $name] tree inverted for_pins
  set best ""
  set best_cost 0
  foreach entry [dict get $::reset_trees $tree] {
    lassign $entry net polarity level
    set loads [signal_loads $net]
    if {$polarity != $inverted || [llength $loads] >= $::max_fanout} {
      continue
    }
    if {$for_pins && [lsearch -exact [lmap load $loads {[$load getMTerm] getName}] RESET_B] < 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] x y
        set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {!$for_pins} {
          set cost [expr {$cost + $level * 150 * $::dbu}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco_metal: no net of the $tree reset tree for $name with room for a load"
  }
  return $best
}

# An input port's net past its port buffer. An antenna diode on the port
# net is no load.
proc port_signal {name} {
  set net [[$::block findBTerm $name] getNet]
  set buffers {}
  foreach load [signal_loads $net] {
    set master [[[$load getInst] getMaster] getName]
    if {[string match "sg13g2_antenna*" $master]} {
      continue
    }
    if {![string match "sg13g2_buf*" $master]} {
      error "eco_metal: port $name drives $master, not only its port buffer"
    }
    lappend buffers [$load getInst]
  }
  if {[llength $buffers] != 1} {
    error "eco_metal: port $name has [llength $buffers] port buffers"
  }
  return [output_net [lindex $buffers 0]]
}

# ====================================================================
# Existing signals
# ====================================================================

set signals [dict create]
proc flop_q {name pattern} {
  dict set ::signals $name [pin_net [find_inst $pattern] Q]
}

flop_q res_valid       {u_writeback.res_valid$*}
flop_q result_valid    {u_requant.result_valid$*}
flop_q layer_last      {u_writeback.layer_last$*}
flop_q channel0        {u_requant.result_channel\[0\]$*}
flop_q channel1        {u_requant.result_channel\[1\]$*}
flop_q last_channel    {u_requant.result_last_channel$*}
foreach bit {0 1 2 3 4} {
  flop_q write_pointer$bit "u_writeback.write_pointer\\\[$bit\\\]\$*"
  flop_q read_pointer$bit  "u_writeback.read_pointer\\\[$bit\\\]\$*"
}
dict set signals res_ready [port_signal res_ready]

flop_q request_toggle  {u_axi_slave.request_toggle$*}
flop_q request_seen    {u_regs.request_seen$*}
flop_q read_waiting    {u_regs.read_waiting$*}
flop_q core_first      {u_regs.core_reset_first$*}
flop_q core_second     {u_regs.core_reset_second$*}
flop_q axi_seen        {u_regs.axi_reset_seen$*}
flop_q request_write   {u_axi_slave.request_write$*}
flop_q wstrb0          {u_axi_slave.request_wstrb\[0\]$*}
flop_q wdata2          {u_axi_slave.request_wdata\[2\]$*}
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  flop_q address$bit "u_axi_slave.request_address\\\[$bit\\\]\$*"
}
# Fanout limit of the constraints
set max_fanout 8
set reset_trees [dict create \
  core [reset_tree [reset_root u_core_reset]] \
  axi  [reset_tree [reset_root u_axi_reset]]]

# Reset signals: tree, inverted, for reset pins
set reset_signals [dict create \
  reset_pin_n {core 0 1} \
  rst_core_n  {core 0 0} \
  rst_core    {core 1 0} \
  rst_axi_n   {axi 0 0} \
  rst_axi     {axi 1 0}]

# Flip-flop inputs that the change widens with an OR
set irq_flop   [find_inst {u_regs.irq$*}]
set rdata_flop [find_inst {u_regs.response_rdata\[2\]$*}]
dict set signals irq_old   [pin_net $irq_flop D]
dict set signals rdata_old [pin_net $rdata_flop D]

# ====================================================================
# The change as gates
# ====================================================================

# Output, function, inputs (in the cell's pin order: A B, A1 A2 B1, or
# A0 A1 S) and place. Names without a signal above are new nets. The
# place is "inputs" (among the gate's inputs and loads), "regs" (beside
# the interrupt register, so that the deep logic of the register file
# stays short and only its inputs travel), "irq" or "rdata" (held beside
# that register, whose own next-state logic leaves the least slack) or a
# fraction of the way from the event register to the interrupt register,
# for repeaters.
set gates {
  push_a        nand2 {result_valid layer_last}                 inputs
  push_b        nand2 {channel0 channel1}                       inputs
  push          nor2  {push_a push_b}                           inputs
  differ0       xor2  {write_pointer0 read_pointer0}            inputs
  differ1       xor2  {write_pointer1 read_pointer1}            inputs
  differ2       xor2  {write_pointer2 read_pointer2}            inputs
  same3         xnor2 {write_pointer3 read_pointer3}            inputs
  same4         xnor2 {write_pointer4 read_pointer4}            inputs
  same01        nor2  {differ0 differ1}                         inputs
  quiet2        nor2  {differ2 push}                            inputs
  same34        and2  {same3 same4}                             inputs
  accepted_n    nand2 {res_valid res_ready}                     inputs
  empty_n       nand2 {same01 quiet2}                           inputs
  pending_n     nand2 {same34 pending}                          inputs
  sent_term     or2   {accepted_n empty_n}                      inputs
  sent          nor2  {sent_term pending_n}                     inputs
  last_push     and2  {push last_channel}                       inputs
  held_n        nor2  {pending last_push}                       inputs
  pending_next  nor2  {sent held_n}                             inputs

  event_near    buf   {sent_event}                              0.33
  event_far     buf   {event_near}                              0.67

  address2_copy buf   {address2}                                regs
  address4_copy buf   {address4}                                regs
  write_copy    buf   {request_write}                           regs
  request_live  xor2  {request_toggle request_seen}             regs
  block_a       nor2  {address15 address14}                     regs
  block_b       nor2  {address13 address12}                     regs
  block_c       nor2  {address11 address10}                     regs
  block_d       nor2  {address9 address8}                       regs
  block_e       nor2  {address7 address6}                       regs
  block_f       nor2  {address5 address3}                       regs
  block_ab_n    nand2 {block_a block_b}                         regs
  block_cd_n    nand2 {block_c block_d}                         regs
  block_ef_n    nand2 {block_e block_f}                         regs
  block_high    nor2  {block_ab_n block_cd_n}                   regs
  idle_n        or2   {read_waiting block_ef_n}                 regs
  live_n        nand2 {request_live block_high}                 regs
  early         nor2  {idle_n live_n}                           regs
  core_clear    nor2  {core_first core_second}                  regs
  axi_clear     nor2  {axi_seen rst_axi}                        regs
  early_n       nand2 {early core_clear}                        regs
  late_n        nand2 {axi_clear rst_core_n}                    regs
  hit           nor2  {early_n late_n}                          regs
  hit_copy      buf   {hit}                                     regs

  index0_n      inv   {address2_copy}                           regs
  status_enable mux2  {sent_status enable_sent address2_copy}   regs
  read_select   mux2  {index0_n status_enable address4_copy}    regs
  read_only     mux2  {read_select 0 write_copy}                regs
  read_bit      and2  {hit_copy read_only}                      regs
  rdata_next    or2   {rdata_old read_bit}                      rdata

  write_strobe  and2  {write_copy wstrb0}                       regs
  write_irq     and2  {write_strobe address4_copy}              regs
  write_enable  and2  {write_irq address2_copy}                 regs
  clear_data    and2  {index0_n wdata2}                         regs
  write_clear   and2  {write_irq clear_data}                    regs
  enable_load   and2  {hit_copy write_enable}                   regs
  enable_next   mux2  {enable_sent wdata2 enable_load}          regs
  clear_n       nand2 {hit_copy write_clear}                    regs
  status_next_n a21oi {sent_status clear_n event_far}           regs
  status_next   inv   {status_next_n}                           regs
  irq_term      and2  {status_next enable_next}                 regs
  irq_next      or2   {irq_old irq_term}                        irq
}

# Register, D, reset, clock, the flop that it is placed near
set flops {
  pending      pending_next reset_pin_n clk  {u_writeback.res_valid$*}
  sent_event   sent         reset_pin_n clk  {u_writeback.res_valid$*}
  sent_status  status_next  reset_pin_n clk  {u_regs.irq$*}
  enable_sent  enable_next  reset_pin_n clk  {u_regs.irq$*}
}

# Flip-flop D pins that take the new values
set widened [list $irq_flop irq_next $rdata_flop rdata_next]

# ====================================================================
# Free spares
# ====================================================================

# A spare is free while its inputs hang on its cluster's ties and its
# output drives nothing but the next scan input of its chain.
set spare_types {nand2 nor2 and2 or2 inv xor2 xnor2 mux2 a21oi o21ai buf dff}
set free [dict create]
foreach type $spare_types {
  dict set free $type {}
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} {
    continue
  }
  if {[lsearch -exact $spare_types $type] < 0} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [signal_loads $net] {
        if {$type ne "dff" || [[$load getMTerm] getName] ne "SCD"} {
          set tied 0
        }
      }
    } elseif {$type eq "dff" && $pin in {CLK SCD SCE}} {
      continue
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "spare_${cluster}_*" [$net getName]])} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $type $inst
  }
}
# A spare whose pins lie under a Metal2 wire of another net could only
# be reached by moving that wire, so it is not used.
set bin [expr {20 * $dbu}]
set spare_bins [dict create]
dict for {type insts} $free {
  foreach inst $insts {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend spare_bins "$bx,$by" $inst
      }
    }
  }
}
set covered [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [string match "spare_*" [$net getName]]} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        if {![dict exists $spare_bins "$bx,$by"]} {
          continue
        }
        foreach inst [dict get $spare_bins "$bx,$by"] {
          if {[lsearch -exact [lmap iterm [$inst getITerms] {$iterm getNet}] $net] >= 0} {
            continue
          }
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
              continue
            }
            set pin [$iterm getBBox]
            if {$x2 >= [$pin xMin] && $x1 <= [$pin xMax] && $y2 >= [$pin yMin] && $y1 <= [$pin yMax]} {
              dict set covered [$inst getName] 1
            }
          }
        }
      }
    }
  }
}
dict for {type insts} $free {
  dict set free $type [lmap inst $insts {expr {[dict exists $covered [$inst getName]] ? [continue] : $inst}}]
}
puts "eco_metal: [dict size $covered] spares with a pin under another net's Metal2 wire left out"

foreach type $spare_types {
  puts [format "eco_metal: %-6s %3d free" $type [llength [dict get $free $type]]]
}

# ====================================================================
# Mapping
# ====================================================================

# Each function with the spares that can take it. A pin given as 0 or 1
# is tied to that value in the spare's own cluster. The first spare type
# is preferred by the distance below.
set implementations {
  nand2 {{nand2 {A B}}     {a21oi {A1 A2 B1=0}} {o21ai {A1 A2=0 B1}}}
  nor2  {{nor2 {A B}}      {o21ai {A1 A2 B1=1}} {a21oi {A1 A2=1 B1}}}
  and2  {{and2 {A B}}      {mux2 {S A1 A0=0}}}
  or2   {{or2 {A B}}       {mux2 {S A0 A1=1}}}
  inv   {{inv {A}}         {nand2 {A B=1}} {nor2 {A B=0}}}
  xor2  {{xor2 {A B}}}
  xnor2 {{xnor2 {A B}}}
  mux2  {{mux2 {A0 A1 S}}}
  a21oi {{a21oi {A1 A2 B1}}}
  o21ai {{o21ai {A1 A2 B1}}}
  buf   {{buf {A}}}
}
set alternative_um 60

set place [dict create]
dict for {name net} $signals {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    dict set place $name [center $driver]
  }
}
dict set place irq_old   [center $irq_flop]
dict set place rdata_old [center $rdata_flop]

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc nearest {type anchor} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $type] {
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc take {type inst} {
  set list [dict get $::free $type]
  dict set ::free $type [lsearch -all -inline -not -exact $list $inst]
}

# Anchor of a gate: its inputs' places, and its loads' places once known
proc anchor {name inputs home} {
  if {$home in {regs irq}} {
    return [center $::irq_flop]
  }
  if {$home eq "rdata"} {
    return [center $::rdata_flop]
  }
  if {[string is double -strict $home]} {
    lassign [dict get $::place sent_event] x0 y0
    lassign [center $::irq_flop] x1 y1
    return [list [expr {round($x0 + $home * ($x1 - $x0))}] [expr {round($y0 + $home * ($y1 - $y0))}]]
  }
  set points {}
  foreach input $inputs {
    if {[dict exists $::place $input]} {
      lappend points [dict get $::place $input]
    }
  }
  foreach {output function loads where} $::gates {
    if {$name in $loads && [dict exists $::place $output]} {
      lappend points [dict get $::place $output]
    }
  }
  foreach {register d reset clock near} $::flops {
    if {$d eq $name && [dict exists $::place $register]} {
      lappend points [dict get $::place $register]
    }
  }
  if {[llength $points] == 0} {
    error "eco_metal: $name has no placed neighbour"
  }
  return [centroid $points]
}

# The clock port behind a pin, through the tree's buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers first, beside the logic that they belong to
set chosen [dict create]
foreach {register d reset clock near} $flops {
  set candidates {}
  foreach inst [dict get $free dff] {
    if {[clock_port [$inst findITerm CLK]] eq $clock} {
      lappend candidates $inst
    }
  }
  set all_flops [dict get $free dff]
  dict set free dff $candidates
  lassign [nearest dff [center [find_inst $near]]] inst distance
  dict set free dff $all_flops
  if {$inst eq ""} {
    error "eco_metal: no free spare flip-flop for $register"
  }
  take dff $inst
  dict set chosen $register [list $inst dff {D}]
  dict set place $register [center $inst]
  dict set signals $register [pin_net $inst Q]
}

# Gates in order, twice: the second pass also sees where the loads went
set spares_before $free
for {set pass 1} {$pass <= 2} {incr pass} {
  set free $spares_before
  set gate_choice [dict create]
  foreach {output function inputs home} $gates {
    set where [anchor $output $inputs $home]
    set best ""
    foreach implementation [dict get $implementations $function] {
      lassign $implementation type pins
      lassign [nearest $type $where] inst distance
      if {$inst eq ""} {
        continue
      }
      if {$type ne [lindex [lindex [dict get $implementations $function] 0] 0]} {
        set distance [expr {$distance + $alternative_um * $dbu}]
      }
      if {$best eq "" || $distance < [lindex $best 3]} {
        set best [list $inst $type $pins $distance]
      }
    }
    if {$best eq ""} {
      error "eco_metal: no free spare for $output ($function)"
    }
    lassign $best inst type pins distance
    take $type $inst
    dict set gate_choice $output [list $inst $type $pins]
    dict set place $output [center $inst]
  }
}
# ====================================================================
# Wire length
# ====================================================================

# The greedy mapping hands the nearest spares to the gates listed first.
# Gates then move to free spares, or trade places with gates of the same
# function, while that shortens the new wires: the half perimeter of each
# new net and of each gate's tie to the signals of the base it reads.
set terminals [dict create]
foreach {output function inputs home} $gates {
  foreach input $inputs {
    if {![dict exists $place $input] || [dict exists $gate_choice $input]} {
      continue
    }
    dict lappend terminals $output [dict get $place $input]
  }
}
foreach {register d reset clock near} $flops {
  dict lappend terminals $d [dict get $place $register]
}
foreach {inst output} $widened {
  dict lappend terminals $output [center $inst]
}

proc gate_points {name} {
  set points [list [dict get $::place $name]]
  if {[dict exists $::terminals $name]} {
    lappend points {*}[dict get $::terminals $name]
  }
  foreach {output function inputs home} $::gates {
    if {$name in $inputs} {
      lappend points [dict get $::place $output]
    }
  }
  return $points
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Wire of the nets that a gate drives or reads
proc gate_cost {name} {
  set cost [span [gate_points $name]]
  foreach {output function inputs home} $::gates {
    if {$output in [dict get $::gate_inputs $name]} {
      set cost [expr {$cost + [span [gate_points $output]]}]
    }
  }
  return $cost
}

set gate_inputs [dict create]
set gate_function [dict create]
foreach {output function inputs home} $gates {
  dict set gate_inputs $output $inputs
  dict set gate_function $output $function
}

proc total_wire {} {
  set total 0
  foreach {output function inputs home} $::gates {
    set total [expr {$total + [span [gate_points $output]]}]
  }
  return $total
}

set regs_reach_um 350
set before_um [expr {[total_wire] / double($dbu)}]
for {set round 1} {$round <= 6} {incr round} {
  set moves 0
  foreach {output function inputs home} $gates {
    if {$home in {irq rdata}} {
      continue
    }
    lassign [dict get $gate_choice $output] inst type pins
    set current [gate_cost $output]
    set best ""

    # A free spare that can take the function, and for the register file's
    # logic one within reach of the interrupt register
    foreach implementation [dict get $implementations $function] {
      lassign $implementation candidate_type candidate_pins
      foreach candidate [dict get $free $candidate_type] {
        if {$home eq "regs"} {
          lassign [center $candidate] cx cy
          lassign [center $irq_flop] hx hy
          if {abs($cx - $hx) + abs($cy - $hy) > $regs_reach_um * $dbu} {
            continue
          }
        }
        dict set place $output [center $candidate]
        set cost [gate_cost $output]
        if {$candidate_type ne [lindex [lindex [dict get $implementations $function] 0] 0]} {
          set cost [expr {$cost + $alternative_um * $dbu}]
        }
        if {$cost < $current && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost move $candidate $candidate_type $candidate_pins]
        }
      }
    }

    # A place traded with a gate of the same function
    foreach {other other_function other_inputs other_home} $gates {
      if {$other eq $output || $other_function ne $function || $other_home in {irq rdata}} {
        continue
      }
      set other_place [dict get $place $other]
      dict set place $other [center $inst]
      dict set place $output $other_place
      set cost [expr {[gate_cost $output] + [gate_cost $other]}]
      dict set place $other $other_place
      dict set place $output [center $inst]
      set was [expr {$current + [gate_cost $other]}]
      if {$cost < $was && ($best eq "" || $cost - $was < [lindex $best 0] - $current)} {
        set best [list [expr {$cost - $was + $current}] trade $other]
      }
    }

    dict set place $output [center $inst]
    if {$best eq ""} {
      continue
    }
    if {[lindex $best 1] eq "move"} {
      lassign $best cost kind candidate candidate_type candidate_pins
      take $candidate_type $candidate
      dict lappend free $type $inst
      dict set gate_choice $output [list $candidate $candidate_type $candidate_pins]
      dict set place $output [center $candidate]
    } else {
      set other [lindex $best 2]
      set mine [dict get $gate_choice $output]
      dict set gate_choice $output [dict get $gate_choice $other]
      dict set gate_choice $other $mine
      dict set place $output [center [lindex [dict get $gate_choice $output] 0]]
      dict set place $other [center [lindex [dict get $gate_choice $other] 0]]
    }
    incr moves
  }
  if {$moves == 0} {
    break
  }
}
puts [format "eco_metal: new wires %.0f um by half perimeter after the greedy mapping, %.0f um after %d rounds" \
  $before_um [expr {[total_wire] / double($dbu)}] $round]

# ====================================================================
# Repeaters
# ====================================================================

set repeat_um  250
set cluster_um 60
set source_um  120

# A register of the base that feeds the change from far away does so
# through a free spare buffer beside it, so that its own net gains only a
# short branch and the buffer drives the long wire.
set sources 0
dict for {name net} $signals {
  if {![dict exists $place $name] || [dict exists $gate_choice $name] || $name in {irq_old rdata_old}} {
    continue
  }
  set users {}
  foreach {output function inputs home} $gates {
    if {$name in $inputs} {
      lappend users [dict get $place $output]
    }
  }
  if {[llength $users] == 0 || [span [concat [list [dict get $place $name]] $users]] < $repeat_um * $dbu} {
    continue
  }
  lassign [nearest buf [dict get $place $name]] inst distance
  if {$inst eq "" || $distance > $source_um * $dbu} {
    continue
  }
  take buf $inst
  set driven ${name}_far
  set renamed {}
  foreach {gate_output gate_function gate_inputs gate_home} $gates {
    lappend renamed $gate_output $gate_function [lmap input $gate_inputs {expr {$input eq $name ? $driven : $input}}] $gate_home
  }
  set gates [concat $renamed [list $driven buf [list $name] inputs]]
  dict set gate_choice $driven [list $inst buf {A}]
  dict set place $driven [center $inst]
  incr sources
}
puts "eco_metal: $sources registers of the base feed the change through spare buffers beside them"

# A gate of the spares drives a long new net through a free spare buffer
# of its own cluster, where there is one, so that the long wire is driven
# by a buffer and not by a small gate.
set repeaters  0
foreach {output function inputs home} $gates {
  if {$function eq "buf" || [span [gate_points $output]] < $repeat_um * $dbu} {
    continue
  }
  lassign [nearest buf [dict get $place $output]] inst distance
  if {$inst eq "" || $distance > $cluster_um * $dbu} {
    continue
  }
  take buf $inst
  set driven ${output}_drive
  set renamed {}
  foreach {gate_output gate_function gate_inputs gate_home} $gates {
    lappend renamed $gate_output $gate_function [lmap input $gate_inputs {expr {$input eq $output ? $driven : $input}}] $gate_home
  }
  set gates [concat $renamed [list $driven buf [list $output] inputs]]
  set flops [lmap {register d reset clock near} $flops {list $register [expr {$d eq $output ? $driven : $d}] $reset $clock $near}]
  set flops [concat {*}$flops]
  set widened [lmap {flop_inst flop_input} $widened {list $flop_inst [expr {$flop_input eq $output ? $driven : $flop_input}]}]
  set widened [concat {*}$widened]
  dict set gate_choice $driven [list $inst buf {A}]
  dict set place $driven [center $inst]
  incr repeaters
}
puts "eco_metal: $repeaters new nets of over $repeat_um um driven through spare buffers"


set chosen [dict merge $chosen $gate_choice]

# ====================================================================
# Rewiring
# ====================================================================

# A net that loses a pin, and a new net, is routed again as a whole. A
# net of the base that only gains pins keeps its wires, and only a branch
# to its new pins is routed.
set changed [dict create]
set gained [dict create]
proc touch {net} {
  dict set ::changed [$net getName] $net
}

proc signal {name {inst ""}} {
  if {[dict exists $::reset_signals $name]} {
    return [reset_net $name [center $inst]]
  }
  if {[dict exists $::signals $name]} {
    return [dict get $::signals $name]
  }
  set net [$::block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_$name]
  }
  dict set ::signals $name $net
  return $net
}

proc cluster_tie {inst value} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set net [$::block findNet spare_${cluster}_[expr {$value ? "hi" : "lo"}]]
  if {$net eq "NULL"} {
    error "eco_metal: no tie net of value $value beside [$inst getName]"
  }
  return $net
}

# Spares, their ties and tie nets are dont_touch, so that no repair of
# the base removes them. The change lifts that where it connects.
proc rewire {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  if {[$net getWire] ne "NULL"} {
    dict lappend ::gained [$net getName] [list [$inst getName] $pin]
  } else {
    touch $net
  }
}

set mapping {}
foreach {output function inputs home} $gates {
  lassign [dict get $chosen $output] inst type pins
  set index 0
  foreach pin $pins {
    if {[regexp {^(\w+)=([01])$} $pin -> pin_name value]} {
      rewire $inst $pin_name [cluster_tie $inst $value]
    } else {
      set input [lindex $inputs $index]
      if {$input in {0 1}} {
        rewire $inst $pin [cluster_tie $inst $input]
      } else {
        rewire $inst $pin [signal $input $inst]
      }
      incr index
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $inst [[$iterm getMTerm] getName] [signal $output]
    }
  }
  lappend mapping [list $output $function [$inst getName] [[$inst getMaster] getName]]
}

foreach {register d reset clock near} $flops {
  set inst [lindex [dict get $chosen $register] 0]
  rewire $inst D [signal $d]
  rewire $inst RESET_B [signal $reset $inst]
  lappend mapping [list $register register [$inst getName] [[$inst getMaster] getName]]
}

foreach {inst output} $widened {
  rewire $inst D [signal $output]
}

# No changed net may drive more loads than the constraints allow
set crowded {}
dict for {name net} [dict merge $changed [dict map {name pins} $gained {$block findNet $name}]] {
  if {[string match "spare_*" $name]} {
    continue
  }
  set loads [llength [signal_loads $net]]
  if {$loads > $max_fanout} {
    lappend crowded "$name ($loads)"
  }
}
if {[llength $crowded] > 0} {
  error "eco_metal: fanout above $max_fanout on [join $crowded {, }]"
}

# ====================================================================
# Nets to route again
# ====================================================================

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]

# A net of the base that gains pins is joined on a straight piece of its
# wire on Metal2 to Metal4 of 3.2 um or more. A net without one is routed
# again as a whole.
dict for {name pins} $gained {
  set net [$block findNet $name]
  set joinable 0
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3 Metal4}} {
      continue
    }
    if {max([$shape getDX], [$shape getDY]) >= 3.2 * $dbu} {
      set joinable 1
    }
  }
  if {!$joinable} {
    puts "eco_metal: $name has no straight piece to join and is routed again"
    touch $net
  }
}

# The held layers must not lose a shape with the wires that go
set held_layers {Metal5 TopMetal1 Via4 TopVia1}
set changed_names [lsort [dict keys $changed]]
foreach name $changed_names {
  set net [dict get $changed $name]
  if {[$net isSpecial]} {
    error "eco_metal: special net $name would change"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [expr {$via eq "NULL" ? {} : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
      if {[llength [lsearch -all -inline -regexp $layers {^(Metal5|TopMetal1)$}]] > 0} {
        error "eco_metal: $name has a via to a held layer and would be routed again"
      }
    } elseif {[[$shape getTechLayer] getName] in $held_layers} {
      error "eco_metal: $name has wires on a held layer and would be routed again"
    }
  }
  odb::dbWire_destroy $wire
}

set channel [open $::env(ECO_NETS) w]
puts $channel [join $changed_names \n]
close $channel

set channel [open $::env(ECO_TAPS) w]
foreach name [dict keys $gained] {
  if {[dict exists $changed $name]} {
    dict unset gained $name
  }
}
dict for {name pins} $gained {
  puts $channel [linsert $pins 0 $name]
}
close $channel

set channel [open $::env(ECO_MAP) w]
puts $channel [format "%-14s %-9s %-22s %s" Signal Function Spare Cell]
foreach row $mapping {
  puts $channel [format "%-14s %-9s %-22s %s" {*}$row]
}
close $channel

puts "eco_metal: [expr {[llength $gates] / 4}] gates, [expr {[llength $flops] / 5}] registers, [llength $changed_names] nets to route, [dict size $gained] nets of the base with new branches"
write_def $::env(ECO_DEF)
