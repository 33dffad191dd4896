# Cluster repair on the routed wires

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl
source flow/cluster/common.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the routed strip
read_cluster_corners $corners
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
aim_at_signoff
set_propagated_clock [all_clocks]
free_test_inputs
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_wires $out/routed.spef
report_tree routed clk $out
report_corners $out routed $corners

# Even out the routed tree, which was balanced on estimated and then
# global clock wires, then repair setup and hold on the extracted wires
repair_routed_wires $::env(PLATFORM_DIR)/rcx_patterns.rules

figure route_violations [route_markers $out/markers.rpt]
write_db $out/eco.odb
write_def $out/eco.def

# Report timing on the wires just routed
extract_wires $out/eco.spef
report_tree eco clk $out
report_corners $out eco $corners
