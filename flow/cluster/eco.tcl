# Cluster repair on the routed wires

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl
source flow/cluster/common.tcl

set out [env_setting OUT_DIR]
file mkdir $out

# Read the routed strip in both modes
set corners [read_cluster_modes]
aim_at_signoff
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_wires $out/routed.spef
report_tree routed clk $out
report_corners $out routed $corners

# Repair setup and hold on the extracted wires in both modes. The tree is
# left as the global route's stage evened it out, since a round on the
# routed tree of the functional clock has kept no change (run 034). Hold
# keeps 10 ps in hand, because sign-off's extraction read one scratchpad
# input in shift mode 6 ps worse than the router's (run 037).
set hold_margin 10
repair_routed_paths $::env(PLATFORM_DIR)/rcx_patterns.rules

figure route_violations [route_markers $out/markers.rpt]
write_db $out/eco.odb
write_def $out/eco.def

# Report timing on the wires just routed
extract_wires $out/eco.spef
report_tree eco clk $out
report_corners $out eco $corners
