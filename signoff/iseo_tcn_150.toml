# ====================================================================
# iseo_tcn_150.toml
# Sign-off configuration of the 150 MHz grade
# ====================================================================

include = ["signoff/iseo_tcn_150.limits.toml", "signoff/iseo_tcn_150_common.toml"]

# ====================================================================
# Power
# ====================================================================

# The workload run's frames 8 to 23 at 150 MHz, the window of the MAC
# occupancy figure. The IR drop is judged at this power. The power itself
# carries no target in the grade.
[power]
from_ns = "compute_from_ns"
to_ns   = "compute_to_ns"
