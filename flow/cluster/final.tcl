# Cluster final database, views and reports

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl
source flow/cluster/common.tcl
source flow/channel/checks.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the routed strip in functional mode, as it is signed off
read_cluster_corners $corners
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
aim_at_signoff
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
lassign [slvt_share] cells slvt share
figure top_cells $cells
figure slvt_pct [format %.1f $share]
check slvt_share [expr {$share <= 25.0}] "[format %.1f $share]% of $cells cells"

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
write_verilog -include_pwr_gnd $out/final_pg.v

# Extract the routed wires for the timing below. The files of each corner
# for hand-off and the flat checks are extracted apart, with the via cuts'
# resistance.
extract_wires $out/final.spef
follow_tree_references

# Time the extracted layout at both corners
report_tree final clk $out
report_corners $out final $corners
report_clock_skew -digits 1 > $out/skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
finish_checks
