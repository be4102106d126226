# ====================================================================
# iseo_tcn.toml
# Sign-off configuration of the flat block
# ====================================================================

include = "signoff/iseo_tcn.limits.toml"
design  = "design.json"

# aclk is clk divided by two outside the block, rising edges aligned, so
# every path between the two is timed in one clk period.
related_clocks = [["clk", "aclk"]]

# ====================================================================
# Files
# ====================================================================

[files]
synth = "build/flow/synth/iseo_tcn.v"
def   = "build/flow/results/ihp-sg13g2/iseo_tcn/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/iseo_tcn/base/6_final.gds"

# ====================================================================
# Modes
# ====================================================================

[[mode]]
name = "func"
sdc  = ["constraints/iseo_tcn_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iseo_tcn_shift.sdc"]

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
