# Estimated wires of the unrouted top

source flow/common/stage.tcl

# Read the strip with the channel's abstract
read_views slow
read_lef [env_setting CHANNEL_LEF]
read_liberty [env_setting CHANNEL_LIB]
read_def [env_setting CLUSTER_DEF]

# Read the clocks, so that the clock nets are known as such. The
# estimate leaves out the nets of an ideal clock, so every clock is
# propagated here.
read_sdc [env_setting SDC]
set_propagated_clock [all_clocks]

# Estimate every top net from its placement, with clock wires on M5,
# where the tree is routed, as the tree stages take them
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file [env_setting SPEF]

# Write the netlist of the same DEF, so that it matches the wires
write_verilog [env_setting NETLIST]
puts "wrote [env_setting SPEF] and [env_setting NETLIST]"
