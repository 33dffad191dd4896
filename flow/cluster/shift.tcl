# Cluster shift clock branches

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl
source flow/cluster/common.tcl

set out [env_setting OUT_DIR]
file mkdir $out

# Read the clocked strip in both modes
set scenes [read_cluster_modes]
aim_at_signoff
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(PNR_DONT_USE)
unset_dont_use [get_lib_cells $hold_delay_cells]
estimate_parasitics -placement
follow_tree_references {func shift}
set_mode shift
report_tree unbalanced scan_clk $out

# Drive the core clock mux's scan input from the scan_clk pin over a
# chain of clock buffers along the south channel. Repair had left it a
# string of small inverters, 470 ps long at FF, and every shift-mode port
# path loses a tenth of the scan clock's insertion to the derates, since
# the port's reference register and the capturing one share no path in
# the timer.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_mux [$block findInst u_core_clock_mux.u_mux]
set scan_pin [$core_mux findITerm B1]
set port_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
$port_buffer swapMaster [[ord::get_db] findMaster $scan_clock_buffer]
set root_net [[$port_buffer findITerm Y] getNet]

set net [$scan_pin getNet]
$scan_pin disconnect
while {$net ne $root_net && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $feed
}

lassign [$port_buffer getLocation] start_x start_y
set end_x [lindex [$core_mux getLocation] 0]
set segments [expr {int(ceil(($end_x - $start_x) / ($scan_clock_segment * $dbu)))}]
set feed $root_net
set repeat_y [expr {int(round($scan_clock_y * $dbu))}]
for {set index 1} {$index < $segments} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $scan_clock_buffer] scan_clk_repeat_$index]
    set net [odb::dbNet_create $block scan_clk_repeat_net_$index]
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $cell setLocation [expr {$start_x + ($end_x - $start_x) * $index / $segments}] $repeat_y
    $cell setPlacementStatus PLACED
    set feed $net
}
$scan_pin connect $feed
foreach inst [$block getInsts] {
    if {[string match scan_clk_repeat_* [$inst getName]] || $inst eq $port_buffer} {
        $inst setDoNotTouch 1
        set output [[$inst findITerm Y] getNet]
        $output setSigType CLOCK
        if {$inst ne $port_buffer} { $output setDoNotTouch 1 }
    }
}
keep_scan_clock_layers
detailed_placement
estimate_parasitics -placement
figure scan_clock_repeaters [expr {$segments - 1}]
report_tree repeated scan_clk $out

# Balance the two branches of scan_clk. It enters at the west edge beside
# the ring clock mux and runs 545 um to the core clock mux, so in shift
# mode the ring tree clocked 700 ps ahead of the core tree, and paths
# between the two missed hold by up to 0.92 ns. A chain of delay cells in
# front of the ring mux's test input brings the ring flops' mean arrival
# to the core flops'. The clock tree builder, given the scan_clk net,
# also clustered the functional trees' leaves again and took their skew
# from 18 to 78 ps, so the chain is laid here by hand.
set ring_mux [$block findInst u_ring_clock_mux.u_mux]

set ring_flops [tree_flops [[$ring_mux findITerm Y] getNet]]
figure ring_tree_flops [dict size $ring_flops]

# Give the ring mux's scan input a copy of the core branch: as many of
# the same clock buffers, the same distance apart, up and down the west
# channel. Both branches then carry the same wire and cells, which scale
# alike from SS to FF, and the chain below only makes up the difference
# between the two trees, which are both of cells.
set ring_pin [$ring_mux findITerm B1]
set feed [$ring_pin getNet]
$ring_pin disconnect
lassign [$ring_mux getLocation] ring_x ring_y
set hop [expr {($end_x - $start_x) / $segments}]
for {set index 1} {$index < $segments} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $scan_clock_buffer] scan_clk_ring_repeat_$index]
    set net [odb::dbNet_create $block scan_clk_ring_repeat_net_$index]
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $cell setLocation $ring_x [expr {$ring_y + ($index % 2) * $hop}]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    $net setSigType CLOCK
    set feed $net
}
$ring_pin connect $feed
for {set index 1} {$index < $segments - 1} {incr index} {
    [$block findNet scan_clk_ring_repeat_net_$index] setDoNotTouch 1
}
keep_scan_clock_layers
detailed_placement
estimate_parasitics -placement

# Lengthen the chain one cell at a time until the two trees meet on the
# mean of the two corners. The chain is of the same LVT buffers as the
# core tree, whose delay scales alike from SS to FF. A chain of HB4 delay
# cells that met at SS left FF 100 ps off.
set delay_master [[ord::get_db] findMaster $shift_delay_cell]
set test_pin [$ring_mux findITerm B1]
lassign [$ring_mux getLocation] x y
set row [expr {int($row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set cells 0
set chain {}
lassign [tree_offsets $ring_flops] slow fast
figure shift_tree_offset_before_ps [format "%.1f %.1f" $slow $fast]
while {($slow + $fast) / 2 > $shift_balance_ps && $cells < 400} {
    set feed [$test_pin getNet]
    set cell [odb::dbInst_create $block $delay_master shift_delay_$cells]
    set net [odb::dbNet_create $block shift_delay_net_$cells]
    $test_pin disconnect
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $test_pin connect $net
    $cell setLocation $x [expr {$y + ($cells % 40) * $row}]
    $cell setPlacementStatus PLACED
    lappend chain $cell $net
    incr cells
    estimate_parasitics -placement
    lassign [tree_offsets $ring_flops] slow fast
}
figure shift_delay_cells $cells

# Keep the chain from later repair, which times the functional mode alone
# and sees it drive nothing that it checks
foreach {cell net} $chain {
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
}
figure shift_tree_offset_after_ps [format "%.1f %.1f" $slow $fast]
global_connect
detailed_placement
estimate_parasitics -placement
report_tree balanced scan_clk $out

# Repair hold in both modes at both corners, against setup in both
follow_tree_references {func shift}
foreach scene $scenes {
    report_checks -path_delay min -scene $scene -group_path_count 10 -format end > $out/hold_before_$scene.rpt
}
figure before_hold_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_hold_in_place
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene $scenes {
    report_checks -path_delay max -scene $scene -group_path_count 10 -format end > $out/setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 10 -format end > $out/hold_$scene.rpt
}
figure shift_setup_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure shift_hold_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
lassign [slvt_share] cells slvt share
figure top_cells $cells

write_db $out/shift.odb
write_def $out/shift.def
finish_checks
