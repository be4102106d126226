# ====================================================================
# eco_fmetal.tcl
# Drained level and its gate enable on the final's spares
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
    error "eco_fmetal: '$pattern' matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_fmetal: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco_fmetal: [$inst getName] has no output"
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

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

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# ====================================================================
# Existing signals
# ====================================================================

set signals [dict create]
proc flop_q {name pattern} {
  dict set ::signals $name [pin_net [find_inst $pattern] Q]
}

flop_q res_valid {u_writeback.res_valid$*}
foreach bit {0 1 2 3 4} {
  flop_q write_pointer$bit "u_writeback.write_pointer\\\[$bit\\\]\$*"
  flop_q read_pointer$bit  "u_writeback.read_pointer\\\[$bit\\\]\$*"
}
flop_q request_write {u_axi_slave.request_write$*}

# The push strobe is not a net of the netlist. The write pointer's bit 0
# changes exactly at a push, so its D against its Q gives the strobe.
set pointer0_flop [find_inst {u_writeback.write_pointer\[0\]$*}]
dict set signals write_pointer0_next [pin_net $pointer0_flop D]

# Select terms that the final's RTL keeps by name for such a change
foreach name {access_ok hit_id hit_status} {
  set net [$block findNet "u_regs.$name"]
  if {$net eq "NULL"} {
    error "eco_fmetal: kept net u_regs.$name not found"
  }
  dict set signals $name $net
}

# Read data bits 3 and 4 take an OR on their flip-flop's D
set rdata3_flop [find_inst {u_regs.response_rdata\[3\]$*}]
set rdata4_flop [find_inst {u_regs.response_rdata\[4\]$*}]
dict set signals rdata3_old [pin_net $rdata3_flop D]
dict set signals rdata4_old [pin_net $rdata4_flop D]

# The clk spare gate's enable register
set enable_flop [find_inst {spare_clock_enable$*}]
set gate [find_inst {u_spare_clock_gate.u_cell}]
if {[[pin_net $gate GATE] getName] ne [[pin_net $enable_flop Q] getName]} {
  error "eco_fmetal: [$enable_flop getName] does not drive the clk spare gate's enable"
}
set enable_tie [driver [pin_net $enable_flop D]]
if {$enable_tie eq "" || [[$enable_tie getMaster] getName] ne "sg13g2_tielo"} {
  error "eco_fmetal: the clk spare gate's enable register has no tie-low on D"
}

set max_fanout 8

# ====================================================================
# Synchronized core reset
# ====================================================================

# The scan-bypass multiplexer behind the synchronizer's second stage
# drives a tree of buffers and inverter pairs that reaches every reset
# pin. A new reset pin takes the nearest net of true polarity that
# already drives reset pins and has room for a load.
set second [find_inst {u_core_reset.second_stage*}]
set reset_root ""
foreach load [signal_loads [pin_net $second Q]] {
  if {[string match "*mux2*" [[[$load getInst] getMaster] getName]]} {
    set reset_root [output_net [$load getInst]]
  }
}
if {$reset_root eq ""} {
  error "eco_fmetal: no scan bypass found behind u_core_reset"
}

# Synthesis may put a consensus gate behind the multiplexer, which reads
# the second stage and the reset port as well. The tree then starts at
# that gate's output.
set bypass_loads [signal_loads $reset_root]
if {[llength $bypass_loads] == 1} {
  set consensus [[lindex $bypass_loads 0] getInst]
  if {![string match "sg13g2_buf*" [[$consensus getMaster] getName]] &&
      ![string match "sg13g2_inv*" [[$consensus getMaster] getName]] &&
      [$consensus findITerm RESET_B] eq "NULL"} {
    set reset_root [output_net $consensus]
    puts "eco_fmetal: reset tree from [$consensus getName] behind the scan bypass"
  }
}
set reset_nets [list [list $reset_root 0]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  lassign [lindex $reset_nets $index] net inverted
  foreach load [signal_loads $net] {
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[string match "sg13g2_buf*" $master]} {
      lappend reset_nets [list [output_net $cell] $inverted]
    } elseif {[string match "sg13g2_inv*" $master]} {
      lappend reset_nets [list [output_net $cell] [expr {!$inverted}]]
    }
  }
}

proc reset_leaf {point} {
  set best ""
  set best_cost 0
  foreach entry $::reset_nets {
    lassign $entry net inverted
    set loads [signal_loads $net]
    if {$inverted || [llength $loads] >= $::max_fanout} {
      continue
    }
    if {[lsearch -exact [lmap load $loads {[$load getMTerm] getName}] RESET_B] < 0} {
      continue
    }
    set cost [distance [center [driver $net]] $point]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco_fmetal: no reset leaf with room for a load"
  }
  return $best
}

# ====================================================================
# Free spares
# ====================================================================

# A spare is free while its inputs hang on its cluster's ties and its
# output drives nothing but the next scan input of its chain. A tie-high
# stays free while it holds only its own cluster's spare pins. A spare
# whose pins lie under a Metal2 wire of another net is left out, since
# only moving that wire would reach it.
set spare_types {nand2 nor2 and2 or2 inv xor2 xnor2 mux2 a21oi o21ai buf dff tiehi}
set free [dict create]
foreach type $spare_types {
  dict set free $type {}
}
set spare_insts {}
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
        if {$type eq "tiehi" && [string match "spare_${cluster}_*" [[$load getInst] getName]]} {
          continue
        }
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
    lappend spare_insts $inst
  }
}

set bin [expr {20 * $dbu}]
set spare_bins [dict create]
foreach inst $spare_insts {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend spare_bins "$bx,$by" $inst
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
          foreach iterm [$inst getITerms] {
            if {(![$iterm isInputSignal] && ![$iterm isOutputSignal]) || [$iterm getNet] eq $net} {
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
foreach inst $spare_insts {
  regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type
  if {![dict exists $covered [$inst getName]]} {
    dict lappend free $type $inst
  }
}
puts "eco_fmetal: [dict size $covered] spares with a pin under another net's Metal2 wire left out"
foreach type $spare_types {
  puts [format "eco_fmetal: %-6s %3d free" $type [llength [dict get $free $type]]]
}

proc nearest {type anchor {filter ""}} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $type] {
    if {$filter ne "" && ![{*}$filter $inst]} {
      continue
    }
    set cost [distance [center $inst] $anchor]
    if {$best eq "" || $cost < $best_distance} {
      set best $inst
      set best_distance $cost
    }
  }
  return [list $best $best_distance]
}

proc take {type inst} {
  dict set ::free $type [lsearch -all -inline -not -exact [dict get $::free $type] $inst]
}

# The clock port behind a pin, through the tree's buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set cell [driver $net]
    if {$cell eq ""} {
      return ""
    }
    set input ""
    foreach candidate [$cell getITerms] {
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

# Every clk spare flip-flop of the final stands behind the clk spare gate
proc on_clk {inst} {
  return [expr {[clock_port [$inst findITerm CLK]] eq "clk"}]
}

# ====================================================================
# Level register
# ====================================================================

# The cluster beside the result FIFO: the nearest clk spare flip-flop to
# the pointers and the output register's valid
set fifo_points {}
foreach name {res_valid write_pointer0 write_pointer4 read_pointer0 read_pointer4} {
  lappend fifo_points [center [driver [dict get $signals $name]]]
}
set fifo_home [centroid $fifo_points]
lassign [nearest dff $fifo_home on_clk] level_flop level_distance
if {$level_flop eq ""} {
  error "eco_fmetal: no free clk spare flip-flop"
}
take dff $level_flop
dict set signals inside [pin_net $level_flop Q]
puts "eco_fmetal: level register [$level_flop getName], [um $level_distance] um from the FIFO's registers"

set regs_home [center $rdata4_flop]
set crossing [distance [center $level_flop] $regs_home]
puts "eco_fmetal: read data register [um $crossing] um from the level register"

set enable_home [center $enable_flop]
set pointer0_home [center $pointer0_flop]
set enable_crossing [distance $fifo_home $enable_home]
puts "eco_fmetal: gate enable register [um $enable_crossing] um from the FIFO's registers"

# ====================================================================
# The change as gates
# ====================================================================

# Output, function, inputs (in the cell's pin order: A B, A1 A2 B1, or
# A0 A1 S) and home: "fifo" beside the FIFO's registers, "regs" beside
# the read data registers, "pointer0" beside the write pointer's bit 0,
# or for repeaters a fraction of the way from the level register to the
# read data registers, or "enable" and a fraction of the way from the
# FIFO's registers to the gate's enable register.
set gates {
  differ0       xor2  {write_pointer0 read_pointer0}  fifo
  differ1       xor2  {write_pointer1 read_pointer1}  fifo
  same2         xnor2 {write_pointer2 read_pointer2}  fifo
  same3         xnor2 {write_pointer3 read_pointer3}  fifo
  differ4       xor2  {write_pointer4 read_pointer4}  fifo
  same01        nor2  {differ0 differ1}               fifo
  same23        and2  {same2 same3}                   fifo
  same03        and2  {same01 same23}                 fifo
  idle4         nor2  {differ4 res_valid}             fifo
  inside_next   nand2 {same03 idle4}                  fifo
}

# The push strobe is the write pointer's bit 0 D against its Q. The XOR
# spares of the cluster beside that flip-flop serve the level's compare,
# and the next free XOR is over 500 um away, so the strobe is built there
# as NOT (both OR neither) from a NOR and an AND-OR-invert.
lappend gates {*}{
  push_neither  nor2  {write_pointer0 write_pointer0_next} pointer0
  push          a21oi {write_pointer0 write_pointer0_next push_neither} pointer0
  demand        or2   {push inside_next}              fifo
}

# Long crossings go through spare buffers spaced along the way
set repeat_um 600
set repeaters [expr {int($crossing / double($dbu) / $repeat_um)}]
set previous inside
for {set index 1} {$index <= $repeaters} {incr index} {
  lappend gates inside_$index buf [list $previous] [expr {double($index) / ($repeaters + 1)}]
  set previous inside_$index
}
set inside_far $previous

# The gate enable's cells are placed after the level's, whose places
# they do not move
set enable_gates {push_neither push demand}
set repeaters [expr {int($enable_crossing / double($dbu) / $repeat_um)}]
set previous demand
for {set index 1} {$index <= $repeaters} {incr index} {
  lappend gates demand_$index buf [list $previous] [list enable [expr {double($index) / ($repeaters + 1)}]]
  lappend enable_gates demand_$index
  set previous demand_$index
}
set demand_far $previous

lappend gates {*}[subst {
  status_ok_n   nand2 {access_ok hit_status}          regs
  busy_or_write or2   {request_write $inside_far}     regs
  status_bit    nor2  {status_ok_n busy_or_write}     regs
  rdata4_next   or2   {rdata4_old status_bit}         regs
  id_ok_n       nand2 {access_ok hit_id}              regs
  id_bit        nor2  {id_ok_n request_write}         regs
  rdata3_next   or2   {rdata3_old id_bit}             regs
}]

# Register, D, the flip-flop's own cell
set flops [list inside inside_next $level_flop]

# Flip-flop D pins that take the new values. The gate's enable register
# leaves its tie-low.
set widened [list $rdata3_flop rdata3_next $rdata4_flop rdata4_next $enable_flop $demand_far]

# ====================================================================
# Mapping
# ====================================================================

# Each function with the spares that can take it. A pin given as 0 or 1
# is tied to that value in the spare's own cluster. Another type than
# the first costs 60 um.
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
  buf   {{buf {A}}}
}
set alternative_um 60

set place [dict create]
dict for {name net} $signals {
  set cell [driver $net]
  if {$cell ne ""} {
    dict set place $name [center $cell]
  }
}
dict set place rdata3_old [center $rdata3_flop]
dict set place rdata4_old [center $rdata4_flop]

proc home_point {home} {
  if {$home eq "fifo"} {
    return $::fifo_home
  }
  if {$home eq "regs"} {
    return $::regs_home
  }
  if {$home eq "pointer0"} {
    return $::pointer0_home
  }
  if {[lindex $home 0] eq "enable"} {
    lassign $::fifo_home x0 y0
    lassign $::enable_home x1 y1
    set share [lindex $home 1]
  } else {
    lassign [center $::level_flop] x0 y0
    lassign $::regs_home x1 y1
    set share $home
  }
  return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
}

# Anchor of a gate on the second pass: its inputs and its loads. A
# repeater keeps its place on the way, and so does the push strobe's XOR
# beside the write pointer.
proc anchor {name inputs home} {
  if {[string is double -strict $home] || [lindex $home 0] eq "enable" || $home eq "pointer0"} {
    return [home_point $home]
  }
  set points {}
  foreach input $inputs {
    if {[dict exists $::place $input]} {
      lappend points [dict get $::place $input]
    }
  }
  foreach {output function loads where} $::gates {
    if {$output in $::enable_gates && $name ni $::enable_gates} {
      continue
    }
    if {$name in $loads && [dict exists $::place $output]} {
      lappend points [dict get $::place $output]
    }
  }
  foreach {flop_inst flop_input} $::widened {
    if {$flop_input eq $name} {
      lappend points [center $flop_inst]
    }
  }
  if {$name eq [lindex $::flops 1]} {
    lappend points [center $::level_flop]
  }
  if {[llength $points] == 0} {
    return [home_point $home]
  }
  return [centroid $points]
}

set spares_before $free
for {set pass 1} {$pass <= 2} {incr pass} {
  set free $spares_before
  set chosen [dict create]
  foreach {output function inputs home} $gates {
    set where [expr {$pass == 1 ? [home_point $home] : [anchor $output $inputs $home]}]
    set best ""
    foreach implementation [dict get $implementations $function] {
      lassign $implementation type pins
      lassign [nearest $type $where] inst cost
      if {$inst eq ""} {
        continue
      }
      if {$type ne [lindex [lindex [dict get $implementations $function] 0] 0]} {
        set cost [expr {$cost + $alternative_um * $dbu}]
      }
      if {$best eq "" || $cost < [lindex $best 3]} {
        set best [list $inst $type $pins $cost]
      }
    }
    if {$best eq ""} {
      error "eco_fmetal: no free spare for $output ($function)"
    }
    lassign $best inst type pins cost
    take $type $inst
    dict set chosen $output [list $inst $type $pins]
    dict set place $output [center $inst]
  }
}

# ====================================================================
# Source buffers
# ====================================================================

# A signal of the final that feeds the change from far away does so
# through a free spare buffer beside its driver, so that the final's net
# gains only a short branch and the buffer drives the long new wire,
# which is routed whole with its own antenna repair.
set source_um 120
set far_um    200
set sources   0
dict for {name net} $signals {
  if {$name in {rdata3_old rdata4_old inside} || ![dict exists $place $name]} {
    continue
  }
  set users {}
  foreach {output function inputs home} $gates {
    if {$name in $inputs} {
      lappend users $output
    }
  }
  set far 0
  foreach user $users {
    if {[distance [dict get $place $name] [dict get $place $user]] > $far_um * $dbu} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  lassign [nearest buf [dict get $place $name]] inst cost
  if {$inst eq "" || $cost > $source_um * $dbu} {
    continue
  }
  take buf $inst
  set renamed {}
  foreach {output function inputs home} $gates {
    lappend renamed $output $function [lmap input $inputs {expr {$input eq $name ? "${name}_far" : $input}}] $home
  }
  set gates [concat [list ${name}_far buf [list $name] source] $renamed]
  dict set chosen ${name}_far [list $inst buf {A}]
  dict set place ${name}_far [center $inst]
  incr sources
}
puts "eco_fmetal: $sources signals of the final feed the change through spare buffers beside their drivers"

# ====================================================================
# Rewiring
# ====================================================================

# A net that loses a pin, and a new net, is routed again as a whole. A
# net of the final that only gains pins keeps its wires, and only a
# branch to its new pins is routed.
set changed [dict create]
set gained [dict create]
proc touch {net} {
  dict set ::changed [$net getName] $net
}

proc signal {name} {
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
    error "eco_fmetal: no tie net of value $value beside [$inst getName]"
  }
  return $net
}

# Spares, their ties and tie nets are dont_touch, so that no repair of
# the final removes them. The change lifts that where it connects.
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
      rewire $inst $pin [signal [lindex $inputs $index]]
      incr index
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $inst [[$iterm getMTerm] getName] [signal $output]
    }
  }
  set from [expr {$home eq "source" ? [dict get $place [lindex $inputs 0]] : [home_point $home]}]
  lappend mapping [list $output $function [$inst getName] [[$inst getMaster] getName] [um [distance [center $inst] $from]]]
}

lassign $flops register d inst
rewire $inst D [signal $d]
rewire $inst RESET_B [reset_leaf [center $inst]]
lappend mapping [list $register register [$inst getName] [[$inst getMaster] getName] [um $level_distance]]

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
  error "eco_fmetal: fanout above $max_fanout on [join $crowded {, }]"
}

# ====================================================================
# Nets to route again
# ====================================================================

# A net of the final that gains pins is joined on a straight piece of
# its wire on Metal2 to Metal4 of 3.2 um or more. A net without one, such
# as a short kept select term, is routed again as a whole.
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
    puts "eco_fmetal: $name has no straight piece to join and is routed again"
    touch $net
  }
}

# The held layers must not lose a shape with the wires that go
set held_layers {Metal5 TopMetal1 Via4 TopVia1}
set changed_names [lsort [dict keys $changed]]
foreach name $changed_names {
  set net [dict get $changed $name]
  if {[$net isSpecial]} {
    error "eco_fmetal: special net $name would change"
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
        error "eco_fmetal: $name has a via to a held layer and would be routed again"
      }
    } elseif {[[$shape getTechLayer] getName] in $held_layers} {
      error "eco_fmetal: $name has wires on a held layer and would be routed again"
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
puts $channel [format "%-18s %-9s %-18s %-17s %s" Signal Function Spare Cell "From home (um)"]
foreach row $mapping {
  puts $channel [format "%-18s %-9s %-18s %-17s %s" {*}$row]
}
close $channel

puts "eco_fmetal: [expr {[llength $gates] / 4}] gates, 1 register, [llength $changed_names] nets to route, [dict size $gained] nets of the final with new branches"
write_def $::env(ECO_DEF)
