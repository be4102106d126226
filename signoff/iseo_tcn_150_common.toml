# ====================================================================
# iseo_tcn_150_common.toml
# Settings that the 150 MHz grade's two sign-off configurations share:
# iseo_tcn_150.toml (every check, power while computing) and
# iseo_tcn_150_idle.toml (power while waiting for a frame). It is not a
# configuration by itself.
# ====================================================================

design  = "eco/design_150.json"

# aclk is clk divided by two outside the block, rising edges aligned, so
# every path between the two is timed in one clk period.
related_clocks = [["clk", "aclk"]]

# ====================================================================
# Files
# ====================================================================

[files]
synth = "build/flow/synth_150/iseo_tcn.v"
def   = "build/flow/results/ihp-sg13g2/iseo_tcn/grade150/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/iseo_tcn/grade150/6_final.gds"

# ====================================================================
# Frozen floorplan
# ====================================================================

[frozen]
start  = "build/flow/results/ihp-sg13g2/iseo_tcn/base/6_final.def"
keep   = ["outline", "pins", "pin_order"]
reason = "the 150 MHz grade is placed into the base revision's floorplan and keeps its outline, pins and pin order"

# ====================================================================
# Modes
# ====================================================================

[[mode]]
name = "func"
sdc  = ["constraints/grade150/iseo_tcn_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade150/iseo_tcn_shift.sdc"]

# ====================================================================
# Macros
# ====================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ====================================================================
# Scan
# ====================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped after the floorplan and stitched after the first placement"

# ====================================================================
# Structure and crossings
# ====================================================================

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, and the interface ignores the two low address bits"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and enters only the two-flop synchronizer on clk"

# Synthesis builds the scan bypass multiplexer behind the core reset
# synchronizer glitch-free, with a consensus term that reads rst_n beside
# the second stage. While scan_mode is 0 the multiplexer's output equals
# the second stage whatever rst_n does, so the pin reaches no register but
# through the synchronizer. The crossings through the term are listed
# here; the sign-off command takes this scheme on its reason alone.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func"]
reason = "the consensus term of the glitch-free scan bypass multiplexer reads rst_n, but while scan_mode is 0 the multiplexer's output equals the synchronizer's second stage whatever rst_n does"

[[crossing]]
scheme = "reset"
from   = ["aresetn"]
to     = ["u_axi_reset.first_stage"]
modes  = ["func"]
reason = "the AXI reset pin is asynchronous and enters only the two-flop synchronizer on aclk"
