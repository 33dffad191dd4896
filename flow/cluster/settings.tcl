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
# rails cross every pad of the column, and M8 pairs across the strip
set m9_width 2.0
set m9_from_column 5.0
set m8_width 2.0
set m8_pitch 25.0
set m8_spacing 10.5
set m8_offset 5.25

# Straps of the top's own cells in the 12 um channels
set m3_width 0.090
set m3_pitch 5.4
set m3_offset 1.0
set gap_m7_offset 3.0
set gap_m7_spacing 4.456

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
