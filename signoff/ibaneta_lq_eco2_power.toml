# Ibaneta-LQ power over a window of one bench run, ECO 2 level

include = "signoff/ibaneta_lq_eco2.toml"
name = "ibaneta_lq_eco2"

# Run and window, which scripts/idle_ratio.py sets with -D
[vars]
power_run = "test=workload,seed=11"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
