# Cluster placement

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl
source flow/cluster/common.tcl

set out [env_setting OUT_DIR]
file mkdir $out

# Read the floorplan
read_views slow
read_lef [env_setting CHANNEL_LEF]
foreach lib [env_setting CHANNEL_LIBS none] {
    if {$lib ne "none"} { read_liberty $lib }
}
read_db [env_setting IN_DB]
read_constraints [env_setting SDC_FILES]
aim_at_signoff
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

free_test_inputs
set_max_fanout $max_fanout [current_design]

# Hold the channels where the floorplan put them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tdma_channel"} { $inst setPlacementStatus LOCKED }
}

# Fix each clock mux on a legal site beside its clock pin. The placer
# sees no timing on a clock net and drew the core mux to scan_clk at the
# west end, 520 um from the root of the tree at clk.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc place_beside_pin {names pin_name} {
    global dbu
    set block [ord::get_db_block]
    set pin [lindex [[$block findBTerm $pin_name] getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {$x < [$area xMin] - $dbu || $x > [$area xMax] - 2 * $dbu} continue
        set distance [expr {abs(([$area yMin] + [$area yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set area [$best getBBox]
    set site [[$best getSite] getWidth]
    set x [expr {max($x, [$area xMin] + $dbu)}]
    set step [expr {[$area xMin] + (($x - [$area xMin]) / $site) * $site}]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "place: no instance $name" }
        $inst setOrient [$best getOrient]
        $inst setLocation $step [$area yMin]
        $inst setPlacementStatus FIRM
        puts [format "place: %s at %.3f %.3f" $name [expr {$step / double($dbu)}] [expr {[$area yMin] / double($dbu)}]]
        set step [expr {$step + [[$inst getMaster] getWidth]}]
    }
}
place_beside_pin {u_core_clock_mux.u_mux u_core_clock_mux.u_select} clk
place_beside_pin {u_ring_clock_mux.u_mux u_ring_clock_mux.u_select} ring_clk

# Keep the placer off the bottom row under each AXI port's pins. Their M5
# pins stand on the die's edge, where the grid can build no stack from the
# bottom rail to M7, so a cell there hangs on that rail from 30 um away.
# The blockage is soft because the row's taps stand in it.
foreach port {0 1} {
    set low ""
    set high ""
    foreach term [$block getBTerms] {
        if {![string match axi${port}_* [$term getName]]} continue
        set box [[lindex [$term getBPins] 0] getBBox]
        if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
        if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
    }
    set margin [expr {int(2.0 * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {$low - $margin}] 0 [expr {$high + $margin}] [expr {int($row_height * $dbu)}]]
    $blockage setSoft
}

# Buffer every port that switches, so that no port meets logic or a
# channel pin directly
buffer_ports -buffer_cell $port_buffer

# Spread the top's own cells through the routing channels
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Stitch the top's two chains by location
source flow/cluster/scan_stitch.tcl

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {200 40} -report_file_name $out/unplaced.rpt
check_placement -verbose

# Timing after placement, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/timing_hold.rpt
figure setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
lassign [slvt_share] cells slvt share
figure top_cells $cells
figure slvt_pct [format %.1f $share]

block_channels

# First global route, with the adjustments of the later stages
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/route.guide
figure place_overflow_edges [count_markers $out/congestion.rpt]
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
finish_checks
