# ====================================================================
# spare_gate_final.tcl
# Spare flip-flops moved behind their clock gates
# ====================================================================

source [file join [file dirname [info script]] pre_cts_final.tcl]

# ====================================================================
# Spare gates
# ====================================================================

# Each clock has a gate of its own in the RTL, held off by an enable
# register that stays at 0 and opened by scan_en in shift. The spare
# flops leave the port's net for the gate's output before the tree is
# built, so that the tree builder balances them as a gated branch.
set spare_flops [get_cells -regexp {spare_[0-9]+_dff_[0-9]+}]

foreach {clock gated_net} {clk spare_clock aclk spare_aclk} {
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets $gated_net] -filter "direction == output"]]
  if {[llength $gate] != 1 || [get_property $gate ref_name] ne "sg13g2_slgcp_1"} {
    error "spare_gate_final: no clock gate drives $gated_net"
  }

  set moved 0
  foreach flop $spare_flops {
    set clock_pin [get_pins [get_full_name $flop]/CLK]
    if {[get_full_name [get_nets -of_objects $clock_pin]] ne $clock} continue
    disconnect_pin $clock $clock_pin
    connect_pin $gated_net $clock_pin
    incr moved
  }
  if {$moved == 0} {
    error "spare_gate_final: no spare flop on $clock"
  }

  # Placed at the centre of the clock's registers, where the top of the
  # tree fans out. Next to the clock pins the tree builder fed the aclk
  # gate ahead of the aclk root delay and built the clk tree with
  # inverters, which the SRAM branch copies at its root.
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach clock_pin [all_registers -clock $clock -clock_pins] {
    set register [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
    if {[[$register getMaster] isBlock]} continue
    set box [$register getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr registers
  }
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set centre [list [expr {$sum_x / $registers / $dbu}] [expr {$sum_y / $registers / $dbu}]]
  place_inst -name [get_full_name $gate] -location $centre -status PLACED

  puts [format "spare_gate_final: %s at (%.1f, %.1f), the centre of %d %s registers, drives %d spare flops on %s" \
    [get_full_name $gate] {*}$centre $registers $clock $moved $gated_net]
}
