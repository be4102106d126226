# ====================================================================
# extract.tcl
# Parasitics of the routed wires
# ====================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(EXTRACT_ODB)

# The kit's rules hold one model, used for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
