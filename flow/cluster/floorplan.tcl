# Cluster floorplan

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl

set out [env_setting OUT_DIR]
file mkdir $out

# Read the netlist, the channel as a hardened block
read_views slow
read_lef [env_setting CHANNEL_LEF]
foreach lib [env_setting CHANNEL_LIBS none] {
    if {$lib ne "none"} { read_liberty $lib }
}
read_verilog [env_setting NETLIST]
link_design tdma_cluster
read_constraints [env_setting SDC_FILES]

# Size the strip from the channel's outline
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_master [[ord::get_db] findMaster tdma_channel]
set channel_width [expr {[$channel_master getWidth] / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]
set core_width [expr {2 * $edge_channel + ($channel_count - 1) * $channel_pitch + $channel_width}]
set core_height [expr {$channel_height + 2 * $edge_channel}]
figure channel_gap_um [format %.3f [expr {$channel_pitch - $channel_width}]]
figure channel_width_um [format %.3f $channel_width]
figure channel_height_um [format %.3f $channel_height]
figure core_width_um [format %.3f $core_width]
figure core_height_um [format %.3f $core_height]
figure aspect_ratio [format %.2f [expr {$core_width / $core_height}]]

# The die is the core, so that the outer channels are no wider than the rest
initialize_floorplan -site $site \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the channels in a row, unmirrored, at the common track pitch
set block [ord::get_db_block]
for {set index 0} {$index < $channel_count} {incr index} {
    set inst [$block findInst u_chan$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tdma_channel"} {
        error "floorplan: no channel instance u_chan$index"
    }
    set x [expr {$edge_channel + $index * $channel_pitch}]
    place_macro -macro_name u_chan$index -location [list $x $edge_channel] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "channel %s at %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Rows stop at the channels, then taps and end caps
cut_rows
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Pins and supply grid
source flow/cluster/pins.tcl
source flow/cluster/pdn.tcl

# Scan flops in place of plain ones, as in the channel
source flow/channel/scan_swap.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
finish_checks
