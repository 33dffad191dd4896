# Channel abstract and timing view

source flow/common/stage.tcl
source flow/channel/settings.tcl

set out [env_setting OUT_DIR]
set corner [env_setting VIEW_CORNER]
file mkdir $out

# Load one corner a session, so that each view keeps its own clock-to-output
read_views $corner
read_db [env_setting IN_DB]
read_constraints [env_setting SDC_FILES]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name tdma_channel_$corner $out/tdma_channel_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/tdma_channel.lef
}
figure view_$corner [file size $out/tdma_channel_$corner.lib]
