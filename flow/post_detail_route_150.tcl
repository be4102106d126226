# ====================================================================
# post_detail_route_150.tcl
# Least hold delay at the feature inputs, routed
# ====================================================================

# The feature inputs' hold at the fast corner and their setup at the slow
# one share the 1.27 ns that the budget leaves inside. The estimates of
# the tree and global route stages read about 0.08 ns less hold slack at
# their registers than the routed wires give, so the repairs put in delay
# cells of 0.12 ns at the fast corner and 0.34 ns at the slow one, and
# setup missed by 0.01 to 0.05 ns. Here, on the routed wires, each delay
# cell between a feature input and its register is swapped for the
# smallest buffer where the register's hold slack stays within the
# repair's margin, and the nets of the swapped cells are routed again.
set block [ord::get_db_block]
set margin $::env(HOLD_TRIM_MARGIN)
set trim   $::env(HOLD_TRIM_CELL)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc hold_slack {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  expr {$path eq "" ? -Inf : [sta::time_sta_ui [$path slack]]}
}

# ====================================================================
# Delay cells on the input paths
# ====================================================================

set candidates {}
foreach port [get_ports $::env(HOLD_TRIM_PORTS)] {
  set net  [sta::sta_to_db_net [get_nets -of_objects $port]]
  set path {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} {
      error "post_detail_route_150: [$net getName] from [get_full_name $port] has [llength $loads] loads"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} break
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { lappend path $inst }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
  }
  foreach inst $path {
    lappend candidates $inst "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
}

# ====================================================================
# Swap
# ====================================================================

# A delay cell whose register keeps too little hold with the buffer alone
# gets a second buffer before the register, and keeps its own cell where
# that is not enough either.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "post_detail_route_150: [$net getName] has no driving cell"
}

proc remove_single_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

global_route -start_incremental
remove_fillers
set dbu     [$block getDbUnitsPerMicron]
set touched {}
set kept    0
set added   0
foreach {inst endpoint} $candidates {
  set master   [[$inst getMaster] getName]
  set register [$block findITerm $endpoint]
  replace_cell [get_cells [$inst getName]] $trim
  if {[hold_slack [get_pins $endpoint]] >= $margin} {
    lappend touched $inst
    continue
  }
  set location [lmap value [[$register getInst] getLocation] { expr {double($value) / $dbu} }]
  insert_buffer -buffer_cell $trim -load_pins [get_pins $endpoint] \
    -buffer_name hold_trim -net_name hold_trim -location $location
  set extra [driver_inst [$register getNet]]
  if {[hold_slack [get_pins $endpoint]] >= $margin} {
    lappend touched $inst $extra
    incr added
  } else {
    remove_single_buffer $extra
    replace_cell [get_cells [$inst getName]] $master
    incr kept
  }
}
set swapped [expr {[llength $candidates] / 2 - $kept}]
puts "post_detail_route_150: $swapped delay cells at the feature inputs swapped for $trim, $added with a second one, $kept kept"

# ====================================================================
# Route the touched nets again
# ====================================================================

if {[llength $touched] > 0} {
  detailed_placement
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
if {[llength $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trim_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement
