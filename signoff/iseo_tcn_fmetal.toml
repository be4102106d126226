# ====================================================================
# iseo_tcn_fmetal.toml
# Sign-off configuration of the fmetal revision: every check, with power
# and IR drop over the window while the engine computes
# ====================================================================

include = ["signoff/iseo_tcn.limits.toml", "signoff/iseo_tcn_fmetal_common.toml"]

# ====================================================================
# Power
# ====================================================================

# The workload run's frames 8 to 23, the window of the MAC occupancy
# figure, which the bench prints as FIGURE lines. The IR drop is
# judged at this power, which is above the whole run's average.
[power]
from_ns = "compute_from_ns"
to_ns   = "compute_to_ns"

# Release 1.3 target, which stands for the fmetal revision: at least 5 % below release 1.2's 54.932 mW over the
# same window (run 21, release 1.2 final layout with the windowed bench)
[[goal]]
figure = "power_mw"
max    = 52.185

# Release 1.7 target: the gate enable of the level's spare clock gate
# holds the window within 0.3 mW of the final's, 48.798 mW in the layouts
# of release 1.8 (run 38, the final's record run on the same window)
[[goal]]
figure = "power_mw"
max    = 49.098
