# ------------------------------------------------------------------
# iseo_tcn_sp.limits.toml
# Sign-off limits of the single-port derivative
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the final revision's planned 32,500 cells
cells = 65000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

[[timing.port]]
name      = "feat_*"
modes     = ["func"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 3.75]
load_ff   = 20

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Port budgets, scan shift (40% of the shift period)
# ------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Sustained throughput, from the testbench's workload run
# ------------------------------------------------------------------

[[goal]]
figure = "bench_mac_busy_pct"
min    = 90

# ------------------------------------------------------------------
# Outline: 3:2 at 51% starting utilization on the base netlist's
# cells with the derivative's macros
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 2700400
max    = 2702400

[[goal]]
figure = "die_width_um"
min    = 2012.9
max    = 2013.1

[[goal]]
figure = "die_height_um"
min    = 1341.9
max    = 1342.1
