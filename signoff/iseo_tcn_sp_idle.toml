# ====================================================================
# iseo_tcn_sp_idle.toml
# The derivative's power while the engine waits for a frame
# ====================================================================

include = ["signoff/iseo_tcn_sp.limits.toml", "signoff/iseo_tcn_sp_common.toml"]

# ====================================================================
# Power
# ====================================================================

# The final revision's wait window: from the end of the interrupt
# service after the workload run's 24th frame to the first beat of a
# 25th frame, as the bench prints them
[power]
from_ns = "wait_from_ns"
to_ns   = "wait_to_ns"
