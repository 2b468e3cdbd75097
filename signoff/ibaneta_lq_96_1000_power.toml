# Ibaneta-LQ power over a window of one bench run, the 1,000 MHz grade of the 96-entry block

include = "signoff/ibaneta_lq_96_1000.toml"
name = "ibaneta_lq_96_1000"

# Run and window, which scripts/idle_ratio.py sets with -D
[vars]
power_run = "test=workload,seed=11"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
