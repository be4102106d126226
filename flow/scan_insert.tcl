# ====================================================================
# scan_insert.tcl
# Replaces flip-flops by their scan equivalents
# ====================================================================

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

if { [llength [$scan_block getModInsts]] > 0 } {
  error "scan_insert: the netlist must be flat"
}

# Scan equivalents
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Scan enable
set scan_en_port [$scan_block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "scan_insert: port scan_en not found"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $scan_block scan_en]
  $scan_en_port connect $scan_en_net
}

# Temporary tie for SCD
set scan_tie_net [odb::dbNet_create $scan_block scan_tie_lo]
set scan_tie [odb::dbInst_create $scan_block [$scan_db findMaster sg13g2_tielo] scan_tie_lo]
[$scan_tie findITerm L_LO] connect $scan_tie_net

# Swap, keeping names, places and connections
set scan_counts [dict create]
foreach scan_old [$scan_block getInsts] {
  set scan_master_name [[$scan_old getMaster] getName]
  if { ![dict exists $scan_twins $scan_master_name] } {
    continue
  }
  set scan_new_master [$scan_db findMaster [dict get $scan_twins $scan_master_name]]
  if { $scan_new_master == "NULL" } {
    error "scan_insert: [dict get $scan_twins $scan_master_name] not in the libraries"
  }

  set scan_name [$scan_old getName]
  set scan_pins {}
  foreach scan_iterm [$scan_old getITerms] {
    set scan_net [$scan_iterm getNet]
    if { $scan_net != "NULL" } {
      lappend scan_pins [[$scan_iterm getMTerm] getName] $scan_net
    }
  }
  set scan_placed [$scan_old isPlaced]
  set scan_location [$scan_old getLocation]
  set scan_orient [$scan_old getOrient]

  odb::dbInst_destroy $scan_old
  set scan_new [odb::dbInst_create $scan_block $scan_new_master $scan_name]
  foreach {scan_pin scan_net} $scan_pins {
    [$scan_new findITerm $scan_pin] connect $scan_net
  }
  [$scan_new findITerm SCE] connect $scan_en_net
  [$scan_new findITerm SCD] connect $scan_tie_net
  if { $scan_placed } {
    $scan_new setOrient $scan_orient
    $scan_new setLocation {*}$scan_location
    $scan_new setPlacementStatus PLACED
  }

  dict incr scan_counts $scan_master_name
}

# Repair and placement must leave the tie unbuffered, because the stitch
# after global placement expects every SCD still on its net.
$scan_tie_net setDoNotTouch 1
$scan_tie setDoNotTouch 1

# Summary
set scan_total 0
dict for {scan_master_name scan_count} $scan_counts {
  puts [format "scan_insert: %-18s -> %-18s %6d" $scan_master_name \
    [dict get $scan_twins $scan_master_name] $scan_count]
  incr scan_total $scan_count
}
puts "scan_insert: $scan_total flip-flops replaced"
if { $scan_total == 0 } {
  error "scan_insert: no flip-flop found to replace"
}
