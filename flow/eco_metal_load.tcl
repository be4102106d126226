# ====================================================================
# eco_metal_load.tcl
# Database of the metal revision from its DEF
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# No diode may be added, so a violation stops the stage
set violations [check_antennas -verbose]
if {$violations > 0} {
  error "eco_metal_load: $violations antenna violations on the rerouted nets"
}
check_placement

file mkdir [file dirname $::env(ECO_OUT)]
write_db $::env(ECO_OUT)
