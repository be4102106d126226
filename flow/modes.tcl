# ====================================================================
# modes.tcl
# Functional and shift modes at every corner
# ====================================================================

# The flow's own SDC holds the functional mode alone. Both modes are read
# here, each at every corner, so that repairs also see the hold paths of
# scan shift (scan inputs into the first flops of the chains, aresetn
# into its synchronizer). The functional mode keeps the flow's scenes.
read_sdc -mode func  $::env(TREE_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}

foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
