# Ibaneta-LQ, 96 entries a thread at 1,000 MHz: limits from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the 48,000 cells planned for 96 entries a thread
cells = 96000

[limits]
ir_drop_pct = 2.5

# static drop is judged with 2.22 mW in every register-file macro, 2 mW at 900 MHz scaled with the clock
[power]
macro_mw.fakeregfile_32x46 = 2.22

# signals on M1 to M7
[routing]
top_layer = "M7"

# core clock, 1,000 MHz in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

# core clock during scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# register port clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["rp_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# west: writebacks and the L1 re-read, 40% of the period
[[timing.port]]
name = ["wb0_*", "wb1_*", "wb2_*", "rrq_*", "rrs_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# north: stores and snoops, 45% of the period
[[timing.port]]
name = ["st0_*", "st1_*", "sn_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# south: rename, retirement, flushes, credits and clears, 50% of the period
[[timing.port]]
name = ["al0_*", "al1_*", "rt0_*", "rt1_*", "fl0_*", "fl1_*", "cr0_*", "cr1_*", "cl0_*", "cl1_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# east: register port, against rp_clk
[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# sustained workload, per 1,000 cycles
[[goal]]
figure = "bench_writebacks_per_kcycle"
min = 3000

[[goal]]
figure = "bench_store_checks_per_kcycle"
min = 2000

[[goal]]
figure = "bench_snoops_per_kcycle"
min = 1000

# uncontended latency bounds, in cycles
[[goal]]
figure = "bench_store_clear_cycles"
max = 5

[[goal]]
figure = "bench_reread_request_cycles"
max = 5

# the released 96-entry outline, at 46% starting utilization of the frozen RTL (commit 5b5d19e) synthesized at 96 entries a thread:
# 8,979.0 um2 of cells with flops at their scan twin's size and 1,838.6 um2 in 18 macros give a core
# 153.36 um square, plus 2.5 um margins a die 158.36 um square, 25,077.9 um2
[[goal]]
figure = "die_area_um2"
min = 24800
max = 25350
