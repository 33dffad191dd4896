# Channel partition of the 1.0 GHz grade, placed eight times in the cluster
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells
cells = 52000

# Static drop of 3% per rail at 1.25 times peak power is 2.4% at the
# workload's power. The channel's share, from its own supply pins, is 0.5%.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The SRAM models carry no power. The specification's 4 mW and 2 mW are
# at 900 MHz, and an SRAM's power follows its access rate, so they are
# scaled by 1.111 to 1.0 GHz.
[power]
macro_mw = { fakeram_256x128 = 4.444, fakeram7_64x256 = 2.222 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# Outline of the 900 MHz grade, so that the chip's floorplan is unchanged
[[goal]]
figure = "die_area_um2"
max = 16650.0
