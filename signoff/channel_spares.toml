include = "signoff/channel.limits.toml"
design = "designs/channel_eco1.json"

# The ECO's final layout. An earlier trial's DEF can stand in with
# -D layout=PATH.
[vars]
layout = "build/eco2/channel/base/final.def"

# The spares change no function, so the netlist is compared with release
# 1.2's synthesized netlist, and the design and bench are release 1.2's
[files]
synth = "build/eco1/channel/synth/netlist.v"
def = "$layout"
gds = "build/eco2/channel/base/final.gds"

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
model = ["build/eco1/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/tb/models/fakeram7_64x256.sv"]

# Partition bench, which drives the channel's own ports where the top's
# masks them: error read data and a fill beside an invalidation
[[extra_bench]]
top = "tdma_channel_tb"
files = ["build/eco1/src/tb/tdma_channel_tb.sv"]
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

# Release 1.2's routed channel, into which the stage puts the spare groups.
# Fill and decap cells are not compared, so those taken out where the
# groups go need no entry here.
[frozen]
start = "build/eco1/channel/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_flop_*"]
reason = "the spare groups are added for a later metal-only fix, and no start cell may move; the check counts each spare flop as a new clock-tree sink, although its clock pin is on its group's tie-low net and no clock reaches it"

# Size of the stage: 15 groups of 15 cells, every start cell in place
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 225
max = 225
