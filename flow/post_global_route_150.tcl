# ====================================================================
# post_global_route_150.tcl
# SRAM hold uncertainty, then the shared root tuning
# ====================================================================

# The hold repair after the roots are tuned again keeps the grade's extra
# hold uncertainty at the SRAM clock pins, as the repair after the tree
# does.
source [file join [file dirname [info script]] clock_balance.tcl]
collect_sinks
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $::sram_pins
puts "post_global_route_150: hold uncertainty $::env(SRAM_HOLD_UNCERTAINTY) ns at [llength $::sram_pins] SRAM clock pins"


source [file join [file dirname [info script]] post_global_route.tcl]
