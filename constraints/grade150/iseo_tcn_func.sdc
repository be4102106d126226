# ====================================================================
# iseo_tcn_func.sdc
# Functional mode constraints of the 150 MHz grade
# ====================================================================

# ====================================================================
# Clocks
# ====================================================================

# aclk is clk divided by two outside the block, rising edges aligned.
# Both are created here as related clocks, so every path between the two
# domains is timed in one clk period.
create_clock -name clk  -period 6.666  -waveform {0 3.333} [get_ports clk]
create_clock -name aclk -period 13.332 -waveform {0 6.666} [get_ports aclk]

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

# scan_mode is tied low by the chip in functional mode. It selects the
# synchronized resets and the functional clock gate enables.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low in functional mode, so the flops load D. The paths along
# the chains stay timed, and the flow repairs their hold.
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only the scan inputs of the chains' first flops, which
# functional mode does not select. Held at 0, it needs no budget of its
# own in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ====================================================================
# Drivers and loads
# ====================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ====================================================================
# Port budgets, from the mean clock arrival at the registers
# ====================================================================

# The outside delays are the chip's routes and the neighbours' registers,
# which the faster clock does not shorten, so they keep their 120 MHz
# values in ns. The feature ports keep 1.27 ns inside the block.

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival aclk]

# Feature stream, west
set feature_inputs  [get_ports {feat_valid feat_data[*]}]
set feature_outputs [get_ports feat_ready]
set_input_delay  {*}$core_clock -max 5.4  $feature_inputs
set_input_delay  {*}$core_clock -min 0.0  $feature_inputs
set_output_delay {*}$core_clock -max 5.4  $feature_outputs
set_output_delay {*}$core_clock -min 0.0  $feature_outputs

# Result stream and interrupt, east
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] irq}]
set_input_delay  {*}$core_clock -max 3.75 $result_inputs
set_input_delay  {*}$core_clock -min 0.0  $result_inputs
set_output_delay {*}$core_clock -max 3.75 $result_outputs
set_output_delay {*}$core_clock -min 0.0  $result_outputs

# AXI4-Lite, north
set axi_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                            axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay  {*}$axi_clock  -max 6.7  $axi_inputs
set_input_delay  {*}$axi_clock  -min 0.0  $axi_inputs
set_output_delay {*}$axi_clock  -max 6.7  $axi_outputs
set_output_delay {*}$axi_clock  -min 0.0  $axi_outputs

# ====================================================================
# Resets
# ====================================================================

# rst_n and aresetn are asynchronous and go only into the first stage of
# two-flop synchronizers. The zero input delay only anchors their paths.
# It is set against the clock's edge rather than the registers' mean
# arrival, because behind the tree a reference pin adds the insertion
# delay to the port's arrival, and the bound below would absorb it.
set_input_delay -clock clk  0.0 [get_ports rst_n]
set_input_delay -clock aclk 0.0 [get_ports aresetn]

# rst_n changes at any time against clk, so its route to the synchronizer
# is bounded instead of being timed to clk. The bound is a route length,
# not a share of the period, so it keeps the 120 MHz value.
# The bound ends at the first stage. Synthesis may build the scan bypass
# multiplexer glitch-free, with a consensus term through which the case
# analysis on scan_mode does not block rst_n. That term cannot change the
# synchronized reset while scan_mode is 0, so its paths are bounded by the
# period alone.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_core_reset.first_stage*}]
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_n]

# No hold check on rst_n: it changes at any time, and the synchronizer
# resolves the change.
set_false_path -hold -from [get_ports rst_n]

# aresetn changes at any time against aclk, so its route to the
# synchronizer is bounded like that of rst_n.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports aresetn] -to [get_cells {u_axi_reset.first_stage*}]

# No hold check on aresetn, for the same reason as rst_n.
set_false_path -hold -from [get_ports aresetn]
