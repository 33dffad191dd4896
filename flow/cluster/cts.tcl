# Cluster clock tree

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl
source flow/cluster/common.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the placed strip at both corners
read_cluster_corners $corners
read_db [env_setting IN_DB]
read_constraints [env_setting SDC_FILES]
aim_at_signoff
free_test_inputs

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(PNR_DONT_USE)
unset_dont_use [get_lib_cells $hold_delay_cells]
set_max_fanout $max_fanout [current_design]

# Build the trees of clk and ring_clk from their muxes. Each channel's clk
# pin counts with its own tree's insertion delay from the channel's view,
# so the top's flops are balanced against the flops inside the channels.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[clock_tree_bound] \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Order the top's chains along the tree, so that neighbours on a chain
# share a leaf buffer or part low in the tree
source flow/common/scan_order.tcl
order_scan_chains [list [scan_chain_feed "scan_in\[$top_first_chain\]"] \
    [scan_chain_feed "scan_in\[[expr {$top_first_chain + 1}]\]"]]
global_connect
detailed_placement

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
follow_tree_references
estimate_parasitics -placement
report_tree tree clk $out
report_corners $out tree $corners

# Repair slew and load, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the repaired tree and timing
estimate_parasitics -placement
report_tree cts clk $out
report_corners $out cts $corners
report_clock_skew -digits 1 > $out/skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $out/skew.rpt
report_clock_latency -digits 1 >> $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
lassign [slvt_share] cells slvt share
figure top_cells $cells
figure slvt_pct [format %.1f $share]
report_cell_usage

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
finish_checks
