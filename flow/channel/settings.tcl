# Channel settings by stage

# Floorplan
set site asap7sc7p5t
set row_height 0.27
# Outline of release 1.3, kept so that the chip's floorplan takes every
# later base unchanged. Synthesis at 54% utilization gave this width.
set die_width 123.066
# The core's south edge lies on both the row grid (0.27 um) and the M4
# pitch (0.048 um) that keeps the SRAM pins on track, so 2.16 um in y
set core_margin_x 0.54
set core_margin_y 2.16
set macro_column_height 130.8
set macro_halo 1.5
set macro_pin_halo 3.0
set tap_distance 25
# Spare groups take their content and distance aims from the spare
# check's targets, and keep a margin of that distance for legalizing
set spare_targets scripts/spare_targets.toml
set spare_distance_margin 2.0
set spare_group_lines 2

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
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
# Clock wires are estimated on M5, whose resistance is far below the
# platform's default clock figure
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# Held under the channel's 40 ps share of the skew, to leave room for
# what routing adds
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 40
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer_offset 4.0

# Repair after the tree, in ps
set setup_margin 10
set hold_margin 5

# Global route
# Share of each layer's tracks held back from the global router. M5 and
# M6 keep more, since only they cross the queue SRAM from the north pins.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.20 M6 0.15}

# Detailed route
set droute_iterations 64
# Decap fills the rows before routing, and fillers the gaps too narrow for it
# in each threshold flavour, since a gap takes the implant of its neighbours
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
