include = "signoff/channel.limits.toml"
design = "designs/channel_eco1.json"

# The ECO's final layout. An earlier trial's DEF can stand in with
# -D layout=PATH.
[vars]
layout = "build/eco1/channel/final/final.def"

# The synthesized netlist is that of the patched RTL
[files]
synth = "build/eco1/channel/synth/netlist.v"
def = "$layout"
gds = "build/eco1/channel/final/final.gds"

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

# Release 1.1's routed channel, which the ECO edits in place. Fill and
# decap cells are not compared, so those taken out where the new cells go
# need no entry here, and an entry that matches no change fails.
[frozen]
start = "build/channel/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_staging.skip_seen*",
  "u_events.done_skip*",
  # Gates that the ECO swept, from its list of removed cells
  "_26492_", "_35887_", "_35888_", "_35889_", "_35890_", "_37381_",
]
reason = "the skip adds two flops (u_staging.skip_seen, u_events.done_skip), which join the clock leaf of their neighbours as new sinks, and the gates whose only load was the replaced logic are removed with it"

# Size of the ECO. The trial ECO on the rebuilt release 1.1 database
# (run 053) added 29 cells (27 copied gates and 2 flops), removed the 6
# gates above and rerouted 110 nets, neighbours and clock leaves included.
# The bounds allow twice that, for repair cells and the router's moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 58

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 220
