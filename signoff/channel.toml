include = "signoff/channel.limits.toml"
design = "designs/channel.json"

# The final layout. An earlier stage's DEF can stand in with -D layout=PATH.
[vars]
layout = "build/channel/final/final.def"

[files]
synth = "build/channel/synth/netlist.v"
def = "$layout"
gds = "build/channel/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/channel_func.sdc", "constraints/channel_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_shift.sdc", "constraints/channel_drivers.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Partition bench, which drives the channel's own ports where the top's
# masks them: error read data and a fill beside an invalidation
[[extra_bench]]
top = "tdma_channel_tb"
files = ["tb/tdma_channel_tb.sv"]
plusargs = ["+test=partition"]

# Port budgets of the channel inside the strip
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.260]

[[timing.port]]
name = "ar_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "sp_*"
modes = ["func"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.200]

# Every pin in shift mode, a fifth of the scan_clk period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# North edge: translation, invalidation, registers, events, memory test
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties each scan output low"

[power]
workload = "test=workload"
