# Ibaneta-LQ sign-off configuration

include = ["signoff/ibaneta_lq.limits.toml", "signoff/ibaneta_lq.power.toml"]
design = "design.json"
patience = 2

# Flow folder, which a trial run may point elsewhere with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Functional mode, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/ibaneta_lq.sdc"]

# Scan shift at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/ibaneta_lq.sdc"]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports, half the period of the chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

# Functional ports during shift keep their functional budgets
[[timing.port]]
name = ["wb0_*", "wb1_*", "wb2_*", "rrq_*", "rrs_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["st0_*", "st1_*", "sn_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["al0_*", "al1_*", "rt0_*", "rt1_*", "fl0_*", "fl1_*", "cr0_*", "cr1_*", "cl0_*", "cl1_*"]
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["rp_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Register file
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
model = ["models/fakeregfile_32x46.v"]

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps every flop but the reset synchronizers for its scan twin after the floorplan, and stitches the chains after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
reason = "outside pins, asserted asynchronously and released through the reset synchronizers"
