# ====================================================================
# pre_cts.tcl
# Port buffers, SRAM clock pins held off the tree
# ====================================================================

# Layout tool settings
source $::env(LAYOUT_TOOL_TCL)

# The SRAM clock pins get a branch of their own after the tree is built,
# so the register tree is balanced without them. They are disconnected
# here and joined to that branch in the post-tree hook.
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni $::env(SRAM_CLOCK_PINS)} continue
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on the clk port's net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}

set expected_pins [expr {[info exists ::env(SRAM_CLOCK_PIN_COUNT)] ? $::env(SRAM_CLOCK_PIN_COUNT) : 18}]
if {[llength $::sram_clock_pins] != $expected_pins} {
  error "expected $expected_pins SRAM clock pins on clk, found [llength $::sram_clock_pins]"
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins held off the register tree"

# ====================================================================
# Port buffers
# ====================================================================

# The flow buffers no input under case analysis and no output that is
# constant in the functional mode, which leaves scan ports wired straight
# to flops and gates. Each signal port whose net meets a cell other than
# a buffer, an inverter, a delay cell or a diode gets a buffer at its pin.
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk aclk}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]] &&
        ![string match sg13g2_dlygate* [$master getName]] && ![string match sg13g2_antenna* [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -buffer_name port_buffer -net_name port_net -location [list $x $y]
  incr port_buffers
}
puts "pre_cts: $port_buffers port buffers added"

