# Cluster placement

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl

set out [env_setting OUT_DIR]
file mkdir $out

# Read the floorplan
read_views slow
read_lef [env_setting CHANNEL_LEF]
foreach lib [env_setting CHANNEL_LIBS none] {
    if {$lib ne "none"} { read_liberty $lib }
}
read_db [env_setting IN_DB]
read_constraints [env_setting SDC_FILES]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# Hold the channels where the floorplan put them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tdma_channel"} { $inst setPlacementStatus LOCKED }
}

# Spread the top's own cells through the routing channels
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Stitch the top's two chains by location
source flow/cluster/scan_stitch.tcl

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {200 40} -report_file_name $out/unplaced.rpt
check_placement -verbose

# Timing after placement, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/timing_hold.rpt
figure setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
lassign [slvt_share] cells slvt share
figure top_cells $cells
figure slvt_pct [format %.1f $share]

# Block M2 to M6 over every channel for the global router. It routed
# the top's horizontal wires straight across the channels, with a
# capacity of 35 tracks a gcell there as if the abstract's obstructions
# were not in place.
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdma_channel"} continue
    set box [$inst getBBox]
    foreach layer {M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# First global route, for the congestion of the south channel
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/route.guide

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
finish_checks
