# Channel final database and reports

source flow/common/stage.tcl
source flow/channel/settings.tcl
source flow/channel/common.tcl
source flow/channel/checks.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the routed channel in functional mode, as it is signed off
read_views_corners $corners
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
set_propagated_clock [all_clocks]

# Check cells, wires and supplies
check_placement -verbose
set violations [route_markers $out/markers.rpt]
figure route_violations $violations
check route_clean [expr {$violations == 0}] "$violations violations"
set faults [wiring_faults]
figure wiring_faults $faults
check wiring_whole [expr {$faults == 0}] "$faults faults"
check_supplies $out
report_usage

# Save before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern [concat $decap_cells $filler_cells [list $::env(TAP_CELL)]] {
            if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
        }
    }
}
write_verilog -remove_cells $physical $out/final.v

# Time the extracted layout at both corners
extract_wires $out/final.spef
report_tree final clk
report_corners $out final $corners
report_clock_skew -digits 1 > $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
finish_checks
