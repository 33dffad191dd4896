# Cluster settings by stage

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set channel_count 8

# Channels stand 78 x 1.728 um apart, the common pitch of the 0.054 um
# site and the 0.048 and 0.064 um tracks, so that every copy sits on the
# same tracks as channel 0. The gaps between them are then 11.718 um.
set channel_pitch 134.784
set edge_channel 12.0
set tap_distance 25
# Spare groups take their content and distance aims from the spare
# check's targets, and keep a margin of that distance for legalizing
set spare_targets scripts/spare_targets.toml
set spare_distance_margin 2.0
set spare_group_lines 2

# Bumps
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 20.0

# Mesh under the bumps: an M9 pair astride each bump column, so that both
# rails cross every pad of the column, and M8 pairs about every 6.1 um,
# so that the north and south channels each hold two straps of each rail.
# The pitch must leave at least 1 um between 2 um straps, the wide-metal
# spacing of M8.
set m9_width 2.0
set m9_from_column 5.0
set m8_width 2.0
set m8_target_pitch 6.1
set m8_vss_offset 1.2

# Pins
set pin_layer_north_south M5
set pin_layer_east_west M4
set pin_pitch 0.192

# Routing
set signal_layers M2-M7
set clock_layers M6-M7

# Placement
# The top's cells take about a tenth of the channels' area, but packed at
# 0.60 the event queue filled the north channel above channels 1 and 2,
# where every chain and the scratchpad wires also pass
set place_density 0.40
set max_fanout 24
set port_buffer BUFx2_ASAP7_75t_R
# Delay outside the west edge of test_mode and scan_en, which the flow
# times as inputs for their buffer trees and for hold on the shift paths
set test_input_budget 200

# Scan: chains 16 and 17 are the top's own
set top_first_chain 16

# Drop estimate: each channel draws its own sign-off's power at the
# sustained workload, and the top's cells switch at the given activity
set channel_power_w 0.0228
set top_activity 0.2
set supply_volts 0.7

# Clock tree
# Clock wires are routed on M6 and M7 alone and estimated on M6, whose
# resistance is within 5% of M7's. Routed on M4 to M7 and estimated on
# M5, the long branches came out on M6 and M7 with 40% less resistance
# than the tree was balanced for, so the far ends of the strip arrived
# 30 to 60 ps ahead of the middle.
set clock_wire_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# The top's share of the 100 ps over both levels is 40 ps, held at 30 to
# leave room for what routing adds
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 40

# Chain from the scan_clk pin to the core clock mux: clock buffers at
# most this far apart, in um, on the row at the given height
set scan_clock_buffer BUFx12f_ASAP7_75t_L
set scan_clock_segment 70.0
set scan_clock_y 7.56
set scan_clock_layers M6-M7

# Delay cell in front of the ring clock mux's shift input, and how far, in
# ps, the ring tree may stay ahead of the core tree in shift mode
set shift_delay_cell BUFx4f_ASAP7_75t_L
set shift_balance_ps 15

# Delay cells that hold repair may use. The platform bars every narrow
# cell, these included, because they crowd the pins.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Repair after the tree, in ps
set setup_margin 10
set hold_margin 5

# Global route
# Share of each layer's tracks held back from the global router. The
# horizontal layers are the ones that the north and south channels fill,
# so they are held back least.
set layer_adjustments {M2 0.15 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10}

# Detailed route
set droute_iterations 64
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
