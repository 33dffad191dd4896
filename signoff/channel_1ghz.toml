include = "signoff/channel_1ghz.limits.toml"
design = "designs/channel_1ghz.json"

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
vars = { SPEED_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/channel_shift.sdc", "constraints/channel_drivers.sdc"]
vars = { SPEED_GRADE = "1ghz" }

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

# Port budgets: the time that the top spends outside the channel on each
# port, measured on the routed cluster. Only the scratchpad ports reach
# the cluster's pins with no top register between, so only they follow
# the grade.
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.760]

[[timing.port]]
name = "ar_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.680]

[[timing.port]]
name = "sp_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "tr_*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.690]

[[timing.port]]
name = "inv_*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.690]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "bist_run"
modes = ["func"]
input_ns = [0.0, 0.260]

[[timing.port]]
name = "bist_done"
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "bist_fail*"
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 0.410]

# Every pin in shift mode, a fifth of the scan_clk period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The channel number, tied in the top, and the scan ports, quiet in this
# mode, keep an ordinary north-edge budget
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
workload = "test=workload,period_ns=1.0"
