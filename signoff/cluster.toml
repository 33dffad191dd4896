include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[files]
synth = "build/cluster/synth/tdma_cluster.v"
def = "build/cluster/final/tdma_cluster.def"
gds = "build/cluster/final/tdma_cluster.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# SRAMs inside the channels
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Hardened channel, placed eight times
[[macro]]
name = "tdma_channel"
lef = "build/channel/views/tdma_channel.lef"
gds = "build/channel/final/tdma_channel.gds"
lib = { slow = "build/channel/views/tdma_channel_slow.lib", typical = "build/channel/views/tdma_channel_typical.lib", fast = "build/channel/views/tdma_channel_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties each scan output low"
