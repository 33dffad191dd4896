# Cluster top of the 1.0 GHz grade, with eight hardened channels
kind = "block"
kit = "asap7"

# Twice the planned 15,000 cells of the top's own logic
cells = 30000

# Static drop of 3% per rail at 1.25 times peak power is 2.4% at the
# workload's power. The top's share, from the bumps, is 1.9%.
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# External delays keep the 900 MHz grade's share of the clk period:
# AXI 50%, scratchpad 40%, IOMMU 55%. The ring is on its own clock.

# AXI4 read ports
[[timing.port]]
name = "axi*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scratchpad write ports
[[timing.port]]
name = "sp*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# IOMMU port
[[timing.port]]
name = "iommu_*"
modes = ["func"]
input_ns = [0.0, 0.549]
output_ns = [0.0, 0.549]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput of the sustained workload, both ports busy every cycle
[[goal]]
figure = "bench_port0_beat_pct"
min = 100.0

[[goal]]
figure = "bench_port1_beat_pct"
min = 100.0

# One line every four cycles from a channel on micro-TLB hits
[[goal]]
figure = "bench_issue_cycles_per_line"
max = 4.0

# Outline of the 900 MHz grade, so that the chip's floorplan is unchanged
[[goal]]
figure = "die_area_um2"
max = 173700.0
