# ====================================================================
# iseo_tcn_fmetal_idle.toml
# Sign-off configuration of the fmetal revision with power over the window
# while the engine waits for a frame
# ====================================================================

include = ["signoff/iseo_tcn.limits.toml", "signoff/iseo_tcn_fmetal_common.toml"]

# ====================================================================
# Power
# ====================================================================

# From the end of the interrupt service after the workload run's 24th
# frame (both events raised, read and cleared) to the first beat of a
# 25th frame at least 2,000 clk cycles later, with both clocks running
# and no transfer on any port. The bench prints both times as
# FIGURE lines.
[power]
from_ns = "wait_from_ns"
to_ns   = "wait_to_ns"

# Release 1.3 target, which stands for the fmetal revision: at least 50 % below release 1.2's 13.047 mW over the
# same window (run 21, release 1.2 final layout with the windowed bench)
[[goal]]
figure = "power_mw"
max    = 6.523

# Release 1.7 target: the gate enable of the level's spare clock gate
# holds the window within 0.1 mW of the final's, 2.518 mW in the layouts
# of release 1.8 (run 38, the final's record run on the same window)
[[goal]]
figure = "power_mw"
max    = 2.618
