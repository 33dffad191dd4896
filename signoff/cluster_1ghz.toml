include = "signoff/cluster_1ghz.limits.toml"
design = "designs/cluster_1ghz.json"

# The final layout. An earlier stage's DEF can stand in with -D layout=PATH,
# and a saved copy of the GDS with -D stream=PATH.
[vars]
layout = "build/cluster/final/final.def"
stream = "build/cluster/final/final.gds"

[files]
synth = "build/cluster/synth/netlist.v"
def = "$layout"
gds = "$stream"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]
vars = { SPEED_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]
vars = { SPEED_GRADE = "1ghz" }

# SRAMs inside the channels
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Hardened channel, placed eight times, with the channel's sign-off of the
# same grade, since both grades judge the same channel GDS
[[macro]]
name = "tdma_channel"
report = "build/signoff/channel_1ghz/report.json"
lef = "build/channel/views/tdma_channel.lef"
gds = "build/channel/final/final.gds"
lib = { slow = "build/channel/views/tdma_channel_slow.lib", typical = "build/channel/views/tdma_channel_typical.lib", fast = "build/channel/views/tdma_channel_fast.lib" }

# Test access in functional mode, half the clk period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "bist_done"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "bist_fail"
modes = ["func"]
output_ns = [0.0, 0.500]

# Every pin in shift mode, a fifth of the scan_clk period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties each scan output low"

# Lockup latch of chain 17
[[allow]]
what = "latch"
names = ["scan_lockup_17"]
reason = "holds the last ring-domain flop of chain 17 through the high phase of its clock, because scan_clk reaches the two clock muxes over separate wires"

# Constants of the AXI4 read ports
[[allow]]
what = "constant_output"
names = ["axi*_araddr[0]", "axi*_araddr[1]", "axi*_araddr[2]", "axi*_araddr[3]", "axi*_araddr[4]", "axi*_araddr[5]",
         "axi*_arlen", "axi*_arsize", "axi*_arburst"]
reason = "the interface fixes them: line addresses have their low six bits 0, and every request is two beats of 32 bytes, INCR"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_axi*", "u_translation*", "sp_open*", "sp_wait*", "u_chan*.sp_ready"]
modes = ["func"]
reason = "the raw core reset forces every core-domain valid and ready low at the port gates the moment it falls, so that none stays high into the far side's reset; registers that take the gated handshakes are cleared by the synchronized reset two to three cycles later, and on release that reset holds them for two cycles after the pin"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized in its own domain by u_core_reset and u_ring_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head*u_req_fifo*wr_gray*", "u_ring_head*u_rsp_fifo*wr_gray*", "u_ring_head*u_req_fifo*rd_gray*"]
reason = "Gray pointers of the ring head's FIFOs, of which one bit changes a step"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head*u_req_fifo*storage*", "u_ring_head*u_rsp_fifo*storage*"]
reason = "FIFO words, written before the Gray pointer that covers them moves and read only behind the synchronized pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head*core_want*", "u_ring_head*core_state*", "u_ring_head*ring_state*"]
reason = "the reset round between the ring and core sides of the ring head, each level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "outside pin, whose rising edge is taken after u_test.u_start_sync"

[[crossing]]
scheme = "static"
from = ["node_id"]
reason = "the cluster's ring address, tied on the die"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan inputs carry data only in shift mode, which times them on scan_clk; functional mode cuts them"

# Power at the sustained workload, fed at the bumps. Each feed point lies
# on the bump's own rail's M9 strap inside its 20 um pad, as written by
# flow/cluster/bump_map.py from the floorplan.
[power]
workload = "test=workload,period_ns=1.0"

[power.sources]
VDD = [
  ["M9", 20.000, 17.000],
  ["M9", 20.000, 25.000],
  ["M9", 20.000, 33.000],
  ["M9", 20.000, 117.000],
  ["M9", 20.000, 125.000],
  ["M9", 20.000, 133.000],
  ["M9", 70.000, 67.000],
  ["M9", 70.000, 75.000],
  ["M9", 70.000, 83.000],
  ["M9", 120.000, 17.000],
  ["M9", 120.000, 25.000],
  ["M9", 120.000, 33.000],
  ["M9", 120.000, 117.000],
  ["M9", 120.000, 125.000],
  ["M9", 120.000, 133.000],
  ["M9", 170.000, 67.000],
  ["M9", 170.000, 75.000],
  ["M9", 170.000, 83.000],
  ["M9", 220.000, 17.000],
  ["M9", 220.000, 25.000],
  ["M9", 220.000, 33.000],
  ["M9", 220.000, 117.000],
  ["M9", 220.000, 125.000],
  ["M9", 220.000, 133.000],
  ["M9", 270.000, 67.000],
  ["M9", 270.000, 75.000],
  ["M9", 270.000, 83.000],
  ["M9", 320.000, 17.000],
  ["M9", 320.000, 25.000],
  ["M9", 320.000, 33.000],
  ["M9", 320.000, 117.000],
  ["M9", 320.000, 125.000],
  ["M9", 320.000, 133.000],
  ["M9", 370.000, 67.000],
  ["M9", 370.000, 75.000],
  ["M9", 370.000, 83.000],
  ["M9", 420.000, 17.000],
  ["M9", 420.000, 25.000],
  ["M9", 420.000, 33.000],
  ["M9", 420.000, 117.000],
  ["M9", 420.000, 125.000],
  ["M9", 420.000, 133.000],
  ["M9", 470.000, 67.000],
  ["M9", 470.000, 75.000],
  ["M9", 470.000, 83.000],
  ["M9", 520.000, 17.000],
  ["M9", 520.000, 25.000],
  ["M9", 520.000, 33.000],
  ["M9", 520.000, 117.000],
  ["M9", 520.000, 125.000],
  ["M9", 520.000, 133.000],
  ["M9", 570.000, 67.000],
  ["M9", 570.000, 75.000],
  ["M9", 570.000, 83.000],
  ["M9", 620.000, 17.000],
  ["M9", 620.000, 25.000],
  ["M9", 620.000, 33.000],
  ["M9", 620.000, 117.000],
  ["M9", 620.000, 125.000],
  ["M9", 620.000, 133.000],
  ["M9", 670.000, 67.000],
  ["M9", 670.000, 75.000],
  ["M9", 670.000, 83.000],
  ["M9", 720.000, 17.000],
  ["M9", 720.000, 25.000],
  ["M9", 720.000, 33.000],
  ["M9", 720.000, 117.000],
  ["M9", 720.000, 125.000],
  ["M9", 720.000, 133.000],
  ["M9", 770.000, 67.000],
  ["M9", 770.000, 75.000],
  ["M9", 770.000, 83.000],
  ["M9", 820.000, 17.000],
  ["M9", 820.000, 25.000],
  ["M9", 820.000, 33.000],
  ["M9", 820.000, 117.000],
  ["M9", 820.000, 125.000],
  ["M9", 820.000, 133.000],
  ["M9", 870.000, 67.000],
  ["M9", 870.000, 75.000],
  ["M9", 870.000, 83.000],
  ["M9", 920.000, 17.000],
  ["M9", 920.000, 25.000],
  ["M9", 920.000, 33.000],
  ["M9", 920.000, 117.000],
  ["M9", 920.000, 125.000],
  ["M9", 920.000, 133.000],
  ["M9", 970.000, 67.000],
  ["M9", 970.000, 75.000],
  ["M9", 970.000, 83.000],
  ["M9", 1020.000, 17.000],
  ["M9", 1020.000, 25.000],
  ["M9", 1020.000, 33.000],
  ["M9", 1020.000, 117.000],
  ["M9", 1020.000, 125.000],
  ["M9", 1020.000, 133.000],
  ["M9", 1070.000, 67.000],
  ["M9", 1070.000, 75.000],
  ["M9", 1070.000, 83.000],
]
VSS = [
  ["M9", 30.000, 67.000],
  ["M9", 30.000, 75.000],
  ["M9", 30.000, 83.000],
  ["M9", 80.000, 17.000],
  ["M9", 80.000, 25.000],
  ["M9", 80.000, 33.000],
  ["M9", 80.000, 117.000],
  ["M9", 80.000, 125.000],
  ["M9", 80.000, 133.000],
  ["M9", 130.000, 67.000],
  ["M9", 130.000, 75.000],
  ["M9", 130.000, 83.000],
  ["M9", 180.000, 17.000],
  ["M9", 180.000, 25.000],
  ["M9", 180.000, 33.000],
  ["M9", 180.000, 117.000],
  ["M9", 180.000, 125.000],
  ["M9", 180.000, 133.000],
  ["M9", 230.000, 67.000],
  ["M9", 230.000, 75.000],
  ["M9", 230.000, 83.000],
  ["M9", 280.000, 17.000],
  ["M9", 280.000, 25.000],
  ["M9", 280.000, 33.000],
  ["M9", 280.000, 117.000],
  ["M9", 280.000, 125.000],
  ["M9", 280.000, 133.000],
  ["M9", 330.000, 67.000],
  ["M9", 330.000, 75.000],
  ["M9", 330.000, 83.000],
  ["M9", 380.000, 17.000],
  ["M9", 380.000, 25.000],
  ["M9", 380.000, 33.000],
  ["M9", 380.000, 117.000],
  ["M9", 380.000, 125.000],
  ["M9", 380.000, 133.000],
  ["M9", 430.000, 67.000],
  ["M9", 430.000, 75.000],
  ["M9", 430.000, 83.000],
  ["M9", 480.000, 17.000],
  ["M9", 480.000, 25.000],
  ["M9", 480.000, 33.000],
  ["M9", 480.000, 117.000],
  ["M9", 480.000, 125.000],
  ["M9", 480.000, 133.000],
  ["M9", 530.000, 67.000],
  ["M9", 530.000, 75.000],
  ["M9", 530.000, 83.000],
  ["M9", 580.000, 17.000],
  ["M9", 580.000, 25.000],
  ["M9", 580.000, 33.000],
  ["M9", 580.000, 117.000],
  ["M9", 580.000, 125.000],
  ["M9", 580.000, 133.000],
  ["M9", 630.000, 67.000],
  ["M9", 630.000, 75.000],
  ["M9", 630.000, 83.000],
  ["M9", 680.000, 17.000],
  ["M9", 680.000, 25.000],
  ["M9", 680.000, 33.000],
  ["M9", 680.000, 117.000],
  ["M9", 680.000, 125.000],
  ["M9", 680.000, 133.000],
  ["M9", 730.000, 67.000],
  ["M9", 730.000, 75.000],
  ["M9", 730.000, 83.000],
  ["M9", 780.000, 17.000],
  ["M9", 780.000, 25.000],
  ["M9", 780.000, 33.000],
  ["M9", 780.000, 117.000],
  ["M9", 780.000, 125.000],
  ["M9", 780.000, 133.000],
  ["M9", 830.000, 67.000],
  ["M9", 830.000, 75.000],
  ["M9", 830.000, 83.000],
  ["M9", 880.000, 17.000],
  ["M9", 880.000, 25.000],
  ["M9", 880.000, 33.000],
  ["M9", 880.000, 117.000],
  ["M9", 880.000, 125.000],
  ["M9", 880.000, 133.000],
  ["M9", 930.000, 67.000],
  ["M9", 930.000, 75.000],
  ["M9", 930.000, 83.000],
  ["M9", 980.000, 17.000],
  ["M9", 980.000, 25.000],
  ["M9", 980.000, 33.000],
  ["M9", 980.000, 117.000],
  ["M9", 980.000, 125.000],
  ["M9", 980.000, 133.000],
  ["M9", 1030.000, 67.000],
  ["M9", 1030.000, 75.000],
  ["M9", 1030.000, 83.000],
  ["M9", 1080.000, 17.000],
  ["M9", 1080.000, 25.000],
  ["M9", 1080.000, 33.000],
  ["M9", 1080.000, 117.000],
  ["M9", 1080.000, 125.000],
  ["M9", 1080.000, 133.000],
]
