# ====================================================================
# floorplan_bad.tcl
# Broken copies of the placed block
# ====================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set case $::env(BAD_CASE)

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

proc pin_edge {macro} {
  set bbox [$macro getBBox]
  set sum 0
  set count 0
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set sum [expr { $sum + [[$iterm getBBox] yMin] }]
      incr count
    }
  }
  return [expr { $sum / $count < ([$bbox yMin] + [$bbox yMax]) / 2 ? "S" : "N" }]
}

switch $case {
  macro_halo {
    # The partner across a pin channel moves to half a halo from its pin edge
    foreach macro $macros {
      set box [$macro getBBox]
      foreach other $macros {
        set other_box [$other getBBox]
        if { $other != $macro && [pin_edge $macro] == "S" && [pin_edge $other] == "N" &&
             [$other_box yMax] <= [$box yMin] && [$other_box xMin] == [$box xMin] } {
          set shift [expr { [$box yMin] - 20 * $dbu - [$other_box yMax] }]
          $other setPlacementStatus PLACED
          $other setLocation [$other_box xMin] [expr { [$other_box yMin] + $shift }]
          puts "floorplan_bad: [$other getName] moved up by [expr { $shift / $dbu }] um"
          break
        }
      }
      if { [info exists shift] } {
        break
      }
    }
    if { ![info exists shift] } {
      error "floorplan_bad: no facing pair of macros found"
    }
  }
  orientation {
    set macro [lindex $macros 0]
    set x [[$macro getBBox] xMin]
    set y [[$macro getBBox] yMin]
    set turned [dict get {R0 MX MX R0 MY R180 R180 MY} [$macro getOrient]]
    $macro setPlacementStatus PLACED
    $macro setOrient $turned
    $macro setLocation $x $y
    puts "floorplan_bad: [$macro getName] turned to $turned"
  }
  port_edge {
    set port [$block findBTerm irq]
    set die [$block getDieArea]
    foreach bpin [$port getBPins] {
      set shape [lindex [$bpin getBoxes] 0]
      set layer [$shape getTechLayer]
      set width [expr { [$shape xMax] - [$shape xMin] }]
      set height [expr { [$shape yMax] - [$shape yMin] }]
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $port]
    set y [expr { ([$die yMin] + [$die yMax]) / 2 }]
    odb::dbBox_create $bpin $layer [$die xMin] $y [expr { [$die xMin] + $height }] [expr { $y + $width }]
    $bpin setPlacementStatus PLACED
    puts "floorplan_bad: irq moved to the west edge"
  }
  macro_reset {
    # A register into a macro pin takes the reset of a register that has one
    set reset_net ""
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm RESET_B]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if { [$other isOutputSignal] } {
          set driver [[$other getInst] getMaster]
        }
      }
      if { $driver != "" && ![string match "sg13g2_tie*" [$driver getName]] } {
        set reset_net [$iterm getNet]
        break
      }
    }
    if { $reset_net == "" } {
      error "floorplan_bad: no reset net found"
    }
    set register ""
    foreach macro $macros {
      foreach iterm [$macro getITerms] {
        if { [[$iterm getMTerm] getIoType] != "INPUT" } {
          continue
        }
        set net [$iterm getNet]
        while { $net != "NULL" && $register == "" } {
          set source ""
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] } {
              set source [$other getInst]
            }
          }
          if { $source == "" } {
            break
          }
          if { [$source findITerm RESET_B] != "NULL" } {
            set register $source
          } elseif { [string match "sg13g2_buf_*" [[$source getMaster] getName]] } {
            set net [[$source findITerm A] getNet]
          } else {
            break
          }
        }
        if { $register != "" } {
          break
        }
      }
      if { $register != "" } {
        break
      }
    }
    if { $register == "" } {
      error "floorplan_bad: no register drives a macro pin"
    }
    set reset_pin [$register findITerm RESET_B]
    $reset_pin disconnect
    $reset_pin connect $reset_net
    puts "floorplan_bad: [$register getName]/RESET_B on [$reset_net getName]"
  }
  scan_break {
    # One SCD in the middle of a chain is tied low
    set scan_in [[$block findBTerm "scan_in\[0\]"] getNet]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_tie]
    set tie_net [odb::dbNet_create $block bad_tie]
    [$tie findITerm L_LO] connect $tie_net
    set count 0
    foreach inst [$block getInsts] {
      set scd [$inst findITerm SCD]
      if { $scd != "NULL" && [incr count] == 3 } {
        $scd disconnect
        $scd connect $tie_net
        puts "floorplan_bad: SCD of [$inst getName] tied low"
        break
      }
    }
  }
  utilization {
    # Ten more unplaced macros
    set master [[lindex $macros 0] getMaster]
    for {set index 0} {$index < 10} {incr index} {
      odb::dbInst_create $block $master "bad_macro_$index"
    }
    puts "floorplan_bad: ten copies of [$master getName] added"
  }
  layers {
    # A route guide on TopMetal1
    set net [lindex [$block getNets] 0]
    set layer [$tech findLayer TopMetal1]
    odb::dbGuide_create $net $layer $layer [odb::Rect 0 0 [expr { 10 * $dbu }] [expr { 10 * $dbu }]] 0
    puts "floorplan_bad: route guide of [$net getName] on TopMetal1"
  }
  default {
    error "floorplan_bad: unknown case $case"
  }
}

write_db $::env(BAD_DB)
