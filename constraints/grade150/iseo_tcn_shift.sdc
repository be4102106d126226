# ====================================================================
# iseo_tcn_shift.sdc
# Scan shift mode constraints of the 150 MHz grade
# ====================================================================

# ====================================================================
# Clocks
# ====================================================================

# The tester drives both clock ports at 25 MHz with aligned edges.
create_clock -name clk  -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name aclk -period 40.0 -waveform {0 20.0} [get_ports aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ====================================================================
# Mode
# ====================================================================

# Shift holds scan_en high for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]

# Test mode opens every clock gate and hands both resets to their ports,
# past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# ====================================================================
# Drivers and loads
# ====================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ====================================================================
# Port budgets, 40% of the shift period
# ====================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival aclk]

# AXI4-Lite and its reset
set axi_inputs  [get_ports {aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*]
                            axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay  {*}$axi_clock  -max 16.0 $axi_inputs
set_input_delay  {*}$axi_clock  -min 0.0  $axi_inputs
set_output_delay {*}$axi_clock  -max 16.0 $axi_outputs
set_output_delay {*}$axi_clock  -min 0.0  $axi_outputs

# Scan, streams, interrupt and core reset
set core_inputs  [get_ports {rst_n scan_en scan_mode scan_in[*] feat_valid feat_data[*] res_ready}]
set core_outputs [get_ports {scan_out[*] feat_ready res_valid res_data[*] irq}]
set_input_delay  {*}$core_clock -max 16.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs
