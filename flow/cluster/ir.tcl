# Cluster drop estimate

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl

set out [env_setting OUT_DIR]
file mkdir $out

# Read the placed strip at the typical corner
read_views typical
read_lef [env_setting CHANNEL_LEF]
foreach lib [env_setting CHANNEL_LIBS none] {
    if {$lib ne "none"} { read_liberty $lib }
}
read_db [env_setting IN_DB]
read_constraints [env_setting SDC_FILES]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# M8 and M9 carry no resistance in the platform, which stops the
# analysis, so give them the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Power: the channels' from their own run, the top's cells by activity
set_power_activity -global -activity $top_activity
report_power > $out/power.rpt
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tdma_channel"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $channel_power_w
    }
}

# Drop on each rail, fed at its own bumps
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc [env_setting VSRC_PREFIX]_$net.vsrc \
        -voltage_file $out/voltage_$net.csv -error_file $out/grid_$net.rpt
}
