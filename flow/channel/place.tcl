# Channel placement

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/channel/settings.tcl

set out [env_setting OUT_DIR]
file mkdir $out

# Read the floorplan
read_views slow
read_db [env_setting IN_DB]
read_constraints [env_setting SDC_FILES]
source flow/channel/checks.tcl
check_macros
finish_checks

# Time test_mode and scan_en as north-edge inputs here rather than hold
# them, so that the scan enable tree and the shift paths get repaired
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 200 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]

# Set wire values, layers and limits
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(PNR_DONT_USE)
set_max_fanout $max_fanout [current_design]

# Place once for the chain order
global_placement -density $place_density
source flow/channel/scan_stitch.tcl

# Buffer every port, so that no port meets logic directly, before the
# placement that puts the buffers between the pins and their logic
buffer_ports -buffer_cell $port_buffer

# Place again, timing-driven, with the chains
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
figure setup_wns_ns [format %.3f [expr {min(0, $wns) * 1e9}]]
figure setup_worst_slack_ns [format %.3f [expr {$wns * 1e9}]]
figure setup_tns_ns [format %.3f [expr {$tns * 1e9}]]
figure hold_worst_slack_ns [format %.3f [expr {$hold * 1e9}]]

# Run the checks that fail the stage
check_constraints
check_supplies $out
report_usage

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
finish_checks
