# Ibaneta-LQ sign-off configuration, the 1,000 MHz speed grade of the 96-entry block
# The grade shares the released RTL and bench with the 96-entry block. Its design description gives clk 1.000 ns,
# so that every bench run is given that period; its constraints and flow settings are its own, and its layout keeps
# the outline and pins of the released 96-entry layout. It takes the 96-entry level's feed points.

include = ["signoff/ibaneta_lq_96_1000.limits.toml", "signoff/ibaneta_lq_96.power.toml"]
design = "design_96_1000.json"
patience = 2

# Flow folder, which a trial run may point elsewhere with -D flow=FOLDER
[vars]
flow = "build/flow96_1000"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Functional mode, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/ibaneta_lq_1000.sdc"]

# Scan shift at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/ibaneta_lq_1000.sdc"]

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

# Functional ports during shift keep the grade's functional budgets
[[timing.port]]
name = ["wb0_*", "wb1_*", "wb2_*", "rrq_*", "rrs_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["st0_*", "st1_*", "sn_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["al0_*", "al1_*", "rt0_*", "rt1_*", "fl0_*", "fl1_*", "cr0_*", "cr1_*", "cl0_*", "cl1_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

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

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_q", "u_register_port.ack_q"]
reason = "four-phase handshake: the request goes into clk and the acknowledge back into rp_clk, each through a two-flop synchronizer"

# Register port command, held while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_register_port.write_q", "u_register_port.write_data_q", "u_register_port.address_q"]
reason = "loaded in rp_clk at the edge that captures the request and held while it is high; the clk side uses them only once the request has passed its synchronizer"

# Register port read data, held until the request falls
[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data_q"]
reason = "loaded in clk before the acknowledge rises and held until the next access; rdata_q loads it only once the acknowledge has passed its synchronizer"

# Write data bits that no register takes
[[allow]]
what = "unread_input"
names = ["rp_wdata[4]", "rp_wdata[5]", "rp_wdata[6]", "rp_wdata[7]", "rp_wdata[8]", "rp_wdata[9]", "rp_wdata[10]", "rp_wdata[11]", "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]", "rp_wdata[15]", "rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "only the control register stores write data, in bits 3:0; every other register is cleared by any write, so bits 31:4 are read by nothing"

# Main bench with the clock gate and bank read checks bound into the design. The checks read
# the enable of every clock gate cell inside the design, so this bench stays out of the
# netlist simulations.
[[extra_bench]]
top = "ibaneta_lq_tb"
files = ["models/fakeregfile_32x46.v", "tb/lq_tb_pkg.sv", "tb/lq_env.sv", "tb/ibaneta_lq_tb.sv", "tb/lq_gating_check.sv"]
plusargs = ["+test=idle +seed=21", "+test=latency +seed=22", "+test=reset +seed=23", "+test=gating +seed=24"]

# The released 96-entry routed layout, whose abstract the grade shares
# The cells inside are the grade's own; ports, pins, their order and the outline are the released layout's.
[frozen]
start = "build/flow96/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1,000 MHz grade goes into the same slot of the chip as the released 96-entry block, with the same abstract, so it keeps that layout's ports, pins, pin order and outline; its cells, placement, clock tree and wires are built anew for the faster clock"
