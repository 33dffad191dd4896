# Cluster detailed route

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl
source flow/cluster/common.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the globally routed strip
read_cluster_corners $corners
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
aim_at_signoff
set_propagated_clock [all_clocks]
free_test_inputs
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(PNR_DONT_USE)
unset_dont_use [get_lib_cells $hold_delay_cells]

# Fill the rows with decap cells, and the narrow gaps with fillers, before
# the wires go in, so that no fill cell lands under a routed wire
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} { incr decaps }
}
figure decap_cells $decaps

# Route the guides again around the channels, then in detail on M2 to M7
# alone, so that M8 and M9 carry only the supply
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_scan_clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
block_channels
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
figure route_guide_overflow_edges [count_markers $out/congestion.rpt]
foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
detailed_route -output_drc $out/markers.rpt -droute_end_iter $droute_iterations \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
figure route_violations [count_markers $out/markers.rpt]

# Count antenna violations, although the kit's LEF states no rules
set antennas [check_antennas -report_file $out/antenna.rpt]
figure antenna_violations $antennas

write_db $out/route.odb
write_def $out/route.def
