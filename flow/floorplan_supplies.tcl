# ====================================================================
# floorplan_supplies.tcl
# Supply nets and spare clock gates ahead of the floorplan DEF
# ====================================================================

# The floorplan DEF carries the base revision's power grid and supply
# pins. Reading it drops the wiring and pins of any net that the design
# lacks, so both supplies are made here first.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set supply_block [ord::get_db_block]
foreach {supply_name supply_type} {VDD POWER VSS GROUND} {
  set supply_net [$supply_block findNet $supply_name]
  $supply_net setSpecial
  $supply_net setSigType $supply_type
  if {[$supply_block findBTerm $supply_name] eq "NULL"} {
    set supply_pin [odb::dbBTerm_create $supply_net $supply_name]
    $supply_pin setIoType INOUT
    $supply_pin setSigType $supply_type
    $supply_pin setSpecial
  }
}

# ====================================================================
# Spare clock gates
# ====================================================================

# The spare clock gates drive nothing until the tree hook moves the spare
# flops onto them, so the floorplan step would remove them and their
# enable registers as dead logic. The gates are held against that, which
# keeps the registers as their inputs.
set spare_gates [get_cells {u_spare_clock_gate.u_cell u_spare_aclk_gate.u_cell}]
if {[llength $spare_gates] != 2} {
  error "floorplan_supplies: [llength $spare_gates] spare clock gates found, not 2"
}
set_dont_touch $spare_gates
