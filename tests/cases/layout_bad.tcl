# ====================================================================
# layout_bad.tcl
# Layout copies with one macro, pin or strap moved
# ====================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set case  $::env(BAD_CASE)

switch $case {
  macro {
    # A history bank, ten sites to the east
    set inst [$block findInst {g_hist\[0\].u_hist_bank.u_sram}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 4800}] $y
    $inst setPlacementStatus FIRM
    puts "layout_bad: macro [$inst getName] from $x $y to [$inst getLocation]"
  }
  pin {
    # The clock pin, one track along the south edge
    set bterm [$block findBTerm clk]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    lassign $corners x0 y0 x1 y1
    odb::dbBox_create $bpin $layer [expr {$x0 + 480}] $y0 [expr {$x1 + 480}] $y1
    $bpin setPlacementStatus $status
    puts "layout_bad: pin clk from $corners by 480 dbu in x"
  }
  strap {
    # The first Metal5 strap of VDD, one track up
    foreach swire [[$block findNet VDD] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal5" && [$sbox getWireShapeType] eq "STRIPE"} {
          set found [list $swire $sbox]
          break
        }
      }
      if {[info exists found]} break
    }
    lassign $found swire sbox
    set layer [$sbox getTechLayer]
    set corners [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    set direction [$sbox getDirection]
    set width [$sbox getWidth]
    odb::dbSBox_destroy $sbox
    lassign $corners x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 [expr {$y0 + 420}] $x1 [expr {$y1 + 420}] STRIPE $direction $width
    puts "layout_bad: Metal5 strap of VDD at $corners by 420 dbu in y"
  }
  default {
    error "layout_bad: no case $case"
  }
}

write_db $::env(BAD_DB)
