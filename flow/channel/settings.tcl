# Channel settings by stage

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set utilization 0.54
# The core's south edge lies on both the row grid (0.27 um) and the M4
# pitch (0.048 um) that keeps the SRAM pins on track, so 2.16 um in y
set core_margin_x 0.54
set core_margin_y 2.16
set macro_column_height 130.8
set macro_halo 1.5
set macro_pin_halo 3.0
set tap_distance 25

# Pins
set pin_layer_north_south M5
set pin_layer_east_west M4
set pin_tracks_apart 2

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25

# Placement
set place_density 0.70
set max_fanout 24
set scan_chains 2
