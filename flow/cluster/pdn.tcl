# Cluster supply grid

# Connect every supply pin, the channels' included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the top's cells, fed from M7 straps by a stack at every rail
# crossing. The top has no M3 or M5 straps. At 5.4 um they drifted
# against the 10.88 um M7 pitch and sat under the other rail's M7 straps
# for 50 to 150 um at a time, where no stack could be built, and M5 would
# also stand in front of the channels' M5 pins.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins

# M7 pairs at the channels' own pitch along the whole strip, for the
# top's cells in the north, south and vertical channels. The grid gives
# way to each channel's own M7 straps over the channel.
add_pdn_stripe -grid top -layer M7 -width $top_m7_width -spacing [expr {$top_m7_vss_offset - $top_m7_vdd_offset - $top_m7_width}] \
    -pitch $top_m7_pitch -offset $top_m7_vdd_offset

# Mesh under the bumps
set m9_offset [expr {$bump_offset - $m9_from_column}]
set m9_spacing [expr {2 * $m9_from_column - $m9_width}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch -offset $m9_offset

# Alternate VSS and VDD straps every half pitch, VSS first over the
# lowest rows, where the AXI read-data registers draw most. Sign-off gives
# M8 0.4 ohm a square, and with one pair every 12.27 um the spread along
# the south channel's single VSS strap made half the drop under port 0.
# The pitch divides the span between the bottoms of the south and north
# channels, so that both hold the same four straps. The 1.2 um offset keeps
# them off the channels' top edge, where a via to the channels' M7 straps
# would have no overlap.
set m8_span [expr {$channel_height + $edge_channel}]
set m8_pitch [expr {$m8_span / round($m8_span / $m8_target_pitch)}]
set m8_spacing [expr {$m8_pitch / 2.0 - $m8_width}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_vss_offset -starts_with GROUND

# Vias. Stacks through V6 and V8 get a wider cut pitch, because the
# default arrays break those layers' via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M7 straps over each channel, drawn from that channel's own origin so
# that they land on its M6 supply pins in every copy. Offsets are to the
# strap's centre line.
set m7_offset $top_m7_vdd_offset
set m7_spacing [expr {$top_m7_vss_offset - $top_m7_vdd_offset - $top_m7_width}]
define_pdn_grid -name channels -voltage_domains CORE -macro -cells {tdma_channel} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid channels -layer M7 -width $top_m7_width -spacing $m7_spacing -pitch $top_m7_pitch -offset $m7_offset
add_pdn_connect -grid channels -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid channels -layers {M7 M8}

pdngen -failed_via_report $out/failed_vias.rpt
