# ====================================================================
# iseo_tcn_sp.toml
# Sign-off configuration of the single-port derivative
# ====================================================================

include = ["signoff/iseo_tcn_sp.limits.toml", "signoff/iseo_tcn_sp_common.toml"]

# ====================================================================
# Power
# ====================================================================

# The workload run's frames 8 to 23, the window of the MAC occupancy
# figure, as for the final revision. The IR drop is judged at this
# power, which carries no target in the derivative.
[power]
from_ns = "compute_from_ns"
to_ns   = "compute_to_ns"
