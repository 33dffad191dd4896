# Estimated wires of the placed top

source flow/common/stage.tcl

# Read the placed strip with the channel's abstract
read_views slow
read_lef [env_setting CHANNEL_LEF]
read_liberty [env_setting CHANNEL_LIB]
read_def [env_setting CLUSTER_DEF]

# Estimate every top net from its placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file [env_setting SPEF]
# Write the netlist of the same DEF, so that it matches the wires
write_verilog [env_setting NETLIST]
puts "wrote [env_setting SPEF] and [env_setting NETLIST]"
