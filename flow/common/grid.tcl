# Supply grid of both levels

# Top's M7 straps over each channel, as offsets from the channel's left
# die edge. The channel's M6 supply pins lie only under these straps, so
# the top lays them out per channel instance at this pitch. Both offsets
# and the pitch lie on the M7 track grid (0.064 um).
set top_m7_width 0.544
set top_m7_pitch 10.88
set top_m7_vdd_offset 2.56
set top_m7_vss_offset 8.00

# Lower grid, the same at both levels
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
