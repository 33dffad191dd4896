include = "signoff/channel.limits.toml"
design = "designs/channel_eco2.json"

# The metal-only ECO's final layout. An earlier trial's DEF can stand in with
# -D layout=PATH.
[vars]
layout = "build/eco2/channel/final/final.def"

# The synthesized netlist is that of the release 1.3 RTL
[files]
synth = "build/eco2/channel/synth/netlist.v"
def = "$layout"
gds = "build/eco2/channel/final/final.gds"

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
model = ["build/eco2/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco2/src/tb/models/fakeram7_64x256.sv"]

# Partition bench, which drives the channel's own ports where the top's
# masks them: error read data and a fill beside an invalidation
[[extra_bench]]
top = "tdma_channel_tb"
files = ["build/eco2/src/tb/tdma_channel_tb.sv"]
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

# The channel's spare base, which the ECO rewires by metal alone
[frozen]
start = "build/eco2/channel/base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a metal-only fix: every cell, fill included, stays where it is, and the change reaches the logic through spare cells whose inputs leave their tie nets"

# Size of the ECO. Nothing is added, removed, moved or resized. The trial
# ECO on the rebuilt spare base (run 055) rerouted 9 nets, the router's
# moves of neighbouring wires included; the bound allows twice that.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18
