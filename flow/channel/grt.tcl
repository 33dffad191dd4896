# Channel global route

source flow/common/stage.tcl
source flow/channel/settings.tcl
source flow/channel/common.tcl
source flow/channel/checks.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the clocked channel at both corners
read_views_corners $corners
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
set_propagated_clock [all_clocks]
free_test_inputs

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(PNR_DONT_USE)
set_max_fanout $max_fanout [current_design]

# Route globally on M2 to M6
route_globally $out/congestion.rpt
figure placed_overflow_edges [count_markers $out/congestion.rpt]

# Repair on the global routes, setup first, then hold at both corners
estimate_parasitics -global_routing
report_corners $out routed_estimate $corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
figure grt_overflow_edges [count_markers $out/congestion_repaired.rpt]

# Report timing on the routes that detailed routing will follow
estimate_parasitics -global_routing
report_tree grt clk
report_corners $out grt $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_constraints
report_usage

write_db $out/grt.odb
write_def $out/grt.def
finish_checks
