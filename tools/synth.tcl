# ====================================================================
# synth.tcl
# Synthesis of iseo_tcn to SG13G2 cells
# ====================================================================

set top          iseo_tcn
set out_dir      $::env(SYNTH_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set history_sram $::env(HISTORY_SRAM)
set constraints  $::env(SYNTH_SDC_FILES)

file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# ====================================================================
# Libraries, slow corner
# ====================================================================

# Cells kept out of the mapping:
#   sg13g2_lgcp_1, clock gate without test enable; the design's gates must be scan gates
#   sg13g2_sdf*, scan flops are swapped in by the scan step after the floorplan
#   sg13g2_dlygate4sd*, delay cells are left to hold repair
#   sg13g2_ebufn_*, sg13g2_einvn_*, the block has no three-state nets
#   sg13g2_sighold, bus keeper
#   sg13g2_dfrbp_2, barred by the platform
set dont_use {
  sg13g2_lgcp_1
  sg13g2_sdf*
  sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_dfrbp_2
}

read_liberty -dont_use $dont_use $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${history_sram}_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# The clock gate wrapper instantiates sg13g2_slgcp_1, which the library
# bars from inference only.
unset_dont_use sg13g2_slgcp_1

read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$history_sram.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
flow_source $platform_dir/setRC.tcl

# ====================================================================
# Design rules
# ====================================================================

# Registers store the value of the RTL, never its complement, so that the
# equivalence check and the scan swap see the RTL's registers.
set_design_rules -same_polarity

# Constant and equal registers stay, so that the sign-off RTL check can
# pair every register of the RTL with a flop of the netlist.
set_register_policy keep
set_keep_registers

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ====================================================================
# Read and constrain
# ====================================================================

read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff [lindex $constraints 0]

# ====================================================================
# Synthesize
# ====================================================================

synthesize -stages $out_dir/stages
report_results
report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/checks.rpt

write_netlist $out_dir/$top.v

# Constraints with the netlist's names
foreach sdc $constraints {
  set in [open $sdc]
  set text [netlist_names [read $in]]
  close $in
  set out [open $out_dir/[file tail $sdc] w]
  puts -nonewline $out $text
  close $out
}
