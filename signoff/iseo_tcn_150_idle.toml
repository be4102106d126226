# ====================================================================
# iseo_tcn_150_idle.toml
# 150 MHz grade with power over the wait for a frame
# ====================================================================

include = ["signoff/iseo_tcn_150.limits.toml", "signoff/iseo_tcn_150_common.toml"]

# ====================================================================
# Power
# ====================================================================

# From the end of the interrupt service after the workload run's 24th
# frame to the first beat of a 25th frame at least 2,000 clk cycles later.
# Only its power group is run, and the figure carries no target.
[power]
from_ns = "wait_from_ns"
to_ns   = "wait_to_ns"
