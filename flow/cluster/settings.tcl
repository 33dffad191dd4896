# Cluster settings by stage

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set channel_count 8
set channel_gap 12.0
set tap_distance 25

# Bumps
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 20.0

# Mesh under the bumps: an M9 pair astride each bump column, so that both
# rails cross every pad of the column, and M8 pairs about every 12.5 um,
# so that the north and south channels each hold a pair
set m9_width 2.0
set m9_from_column 5.0
set m8_width 2.0
set m8_target_pitch 12.5
set m8_from_centre 3.0

# Straps of the top's own cells in the 12 um channels
set m3_width 0.090
set m3_pitch 5.4
set m3_offset 1.0

# Pins
set pin_layer_north_south M5
set pin_layer_east_west M4
set pin_pitch 0.192

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60

# Scan: chains 16 and 17 are the top's own
set top_first_chain 16

# Drop estimate: each channel draws its own sign-off's power at the
# sustained workload, and the top's cells switch at the given activity
set channel_power_w 0.0228
set top_activity 0.2
set supply_volts 0.7
