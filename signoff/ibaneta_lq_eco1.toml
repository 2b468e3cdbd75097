# Ibaneta-LQ sign-off configuration, ECO 1 on the released 64-entry layout
# The level takes the base level's limits unchanged. Its RTL and bench are the patched copy that make builds
# from eco/, and its layout is the scripted edit of the released routed database.

include = ["signoff/ibaneta_lq.limits.toml", "signoff/ibaneta_lq.power.toml"]
design = "build/eco1/design.json"
patience = 2

# Flow folder, which a trial run may point elsewhere with -D flow=FOLDER
[vars]
flow = "build/eco1/flow"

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
names = ["rp_wdata[5]", "rp_wdata[6]", "rp_wdata[7]", "rp_wdata[8]", "rp_wdata[9]", "rp_wdata[10]", "rp_wdata[11]", "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]", "rp_wdata[15]", "rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "only the control register stores write data, in bits 4:0; every other register is cleared by any write, so bits 31:5 are read by nothing"

# Main bench with the clock gate and bank read checks bound into the design. The checks read
# the enable of every clock gate cell inside the design, so this bench stays out of the
# netlist simulations.
[[extra_bench]]
top = "ibaneta_lq_tb"
files = ["build/eco1/src/models/fakeregfile_32x46.v", "build/eco1/src/tb/lq_tb_pkg.sv", "build/eco1/src/tb/lq_env.sv", "build/eco1/src/tb/ibaneta_lq_tb.sv", "build/eco1/src/tb/lq_gating_check.sv"]
plusargs = ["+test=idle +seed=21", "+test=latency +seed=22", "+test=reset +seed=23", "+test=gating +seed=24"]

# The released routed database, and what the edit keeps of it
# Fill is taken out and put back by the finishing step, which the check does not count as a change of cells.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_register_port.write_data_q[4]$_DFF_P_", "u_register_port.u_register_file.control[4]$_SDFFE_PP0P_", "g_thread[0].u_thread.exempt_q$_SDFFE_PP0P_", "g_thread[1].u_thread.exempt_q$_SDFFE_PP0P_"]
reason = "ECO 1 adds four flops, each a new sink of its own clock tree: write_data_q[4] on rp_clk, and CTRL[4] and the two exemption flags on clk"

# Goals from the edit, derived in the specification's section "ECO 1: re-read every load"
[[goal]]
figure = "cells_added"
max = 215

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 610
