# ====================================================================
# handoff.tcl
# One hand-off view of the routed block
# ====================================================================

set view    $::env(HANDOFF_VIEW)
set corners $::env(HANDOFF_CORNERS)
set output  $::env(HANDOFF_FILE)

# A timing view is written with its own corner alone. With several
# loaded, the fast view gets the slow corner's clock-to-output, which
# hides hold misses at the chip.
if {$view eq "timing" && [llength $corners] != 1} {
  error "a timing view takes exactly one corner, not '$corners'"
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)

# ====================================================================
# Abstract
# ====================================================================

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $output
}

# ====================================================================
# Timing and constraints
# ====================================================================

if {$view in {timing constraints}} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(HANDOFF_SPEF)
}

if {$view eq "timing"} {
  # The model would carry a source latency into every arc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(DESIGN_NAME)_$corners $output
}

if {$view eq "constraints"} {
  write_sdc -no_timestamp $output
}

if {![file exists $output]} {
  error "no $view view written for $corners"
}
puts "handoff: $view [join $corners /] [file size $output] bytes"
