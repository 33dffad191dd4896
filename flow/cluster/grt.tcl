# Cluster global route

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl
source flow/cluster/common.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the clocked strip at both corners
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
set_max_fanout $max_fanout [current_design]

# Route globally on M2 to M7, around the channels
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_scan_clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
block_channels
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
figure placed_overflow_edges [count_markers $out/congestion.rpt]

# Even out the tree on its global routes, then repair setup and hold at
# both corners. Slew and load were repaired after placement and after the
# tree. repair_design here put 14,000 buffers on nets into and over the
# channels against the router's own allowance for coupling, which no
# limit asks for, and moved the congestion of the north channel.
estimate_parasitics -global_routing
follow_tree_references
report_corners $out routed_estimate $corners
global_route -start_incremental
even_out_tree
estimate_parasitics -global_routing
report_tree routed_tree clk $out
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
figure grt_overflow_edges [count_markers $out/congestion_repaired.rpt]

# Report timing on the routes that detailed routing will follow
estimate_parasitics -global_routing
report_tree grt clk $out
report_corners $out grt $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
lassign [slvt_share] cells slvt share
figure top_cells $cells
figure slvt_pct [format %.1f $share]

# The detailed router reaches the channels' pins inside their outlines
foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
write_guides $out/route.guide
write_db $out/grt.odb
write_def $out/grt.def
finish_checks
