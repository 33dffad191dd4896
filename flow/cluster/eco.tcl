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
unset_dont_use [get_lib_cells $hold_delay_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_scan_clock_layers

extract_wires $out/routed.spef
follow_tree_references {func shift}
report_tree routed clk $out
report_corners $out routed $corners

# Block the bottom row under the AXI pins hard, between its taps, before
# any cell is added. Global placement kept off it by a soft blockage,
# which legalizing ignores, and a hold buffer that this repair put there
# dropped VSS by 3.3%. The taps of the row stay outside the hard parts,
# because legalizing refuses a fixed cell under a hard blockage.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
        set tap [$inst getBBox]
        if {[$tap xMax] <= [$box xMin] || [$tap xMin] >= [$box xMax]} continue
        if {[$tap yMax] <= [$box yMin] || [$tap yMin] >= [$box yMax]} continue
        lappend taps [list [$tap xMin] [$tap xMax]]
    }
    set from [$box xMin]
    foreach tap [lsort -integer -index 0 $taps] {
        lassign $tap low high
        if {$low > $from} { odb::dbBlockage_create $block $from [$box yMin] $low [$box yMax] }
        set from [expr {max($from, $high)}]
    }
    if {$from < [$box xMax]} { odb::dbBlockage_create $block $from [$box yMin] [$box xMax] [$box yMax] }
}

# Measure the delay of one cell of the shift delay chain at SS and FF
set_mode shift
set length 0
while {[$block findInst shift_delay_$length] ne "NULL"} { incr length }
set first [get_pins shift_delay_0/A]
set last [get_pins shift_delay_[expr {$length - 1}]/Y]
set slow_cell [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / $length}]
set fast_cell [expr {([get_property $last arrival_min_rise] - [get_property $first arrival_min_rise]) / $length}]
figure shift_delay_cell_ps [format "%.1f %.1f" $slow_cell $fast_cell]
set delay_master [[ord::get_db] findMaster $shift_delay_cell]

# Balance the shift clock's two branches again on the extracted wires.
# The delay chain in front of the ring clock mux was sized on estimated
# wires, and on the layouts tried the routed scan clock left the ring
# tree 52 to 178 ps ahead of the core tree at SS. Cells are added to the
# chain or taken off its end so that the larger offset of the two corners
# is least, and the changed nets are routed again. The chain's cells gain
# more from FF to SS than the scan clock's long wire, so the two corners
# cannot both meet.
set ring_mux [$block findInst u_ring_clock_mux.u_mux]
set ring_flops [tree_flops [[$ring_mux findITerm Y] getNet]]
lassign [tree_offsets $ring_flops] slow fast
figure routed_shift_tree_offset_ps [format "%.1f %.1f" $slow $fast]
set change 0
set best [expr {max(abs($slow), abs($fast))}]
for {set cells [expr {-$length + 1}]} {$cells <= $length} {incr cells} {
    set worst [expr {max(abs($slow - $cells * $slow_cell), abs($fast - $cells * $fast_cell))}]
    if {$worst < $best} {
        set change $cells
        set best $worst
    }
}
figure shift_delay_change $change
if {$change != 0} {
    for {set index 0} {$index < $length} {incr index} {
        [$block findInst shift_delay_$index] setDoNotTouch 0
        [$block findNet shift_delay_net_$index] setDoNotTouch 0
    }
    begin_routed_edit
    set test_pin [$ring_mux findITerm B1]
    $test_pin disconnect
    set end [expr {$length + $change}]
    if {$change < 0} {
        for {set index $end} {$index < $length} {incr index} {
            odb::dbInst_destroy [$block findInst shift_delay_$index]
            odb::dbNet_destroy [$block findNet shift_delay_net_$index]
        }
    } else {
        lassign [$ring_mux getLocation] x y
        set row [expr {int($row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        for {set index $length} {$index < $end} {incr index} {
            set cell [odb::dbInst_create $block $delay_master shift_delay_$index]
            set net [odb::dbNet_create $block shift_delay_net_$index]
            [$cell findITerm A] connect [$block findNet shift_delay_net_[expr {$index - 1}]]
            [$cell findITerm Y] connect $net
            $cell setLocation $x [expr {$y + ($index % 40) * $row}]
            $cell setPlacementStatus PLACED
        }
    }
    $test_pin connect [$block findNet shift_delay_net_[expr {$end - 1}]]
    set touched [$block findNet shift_delay_net_[expr {min($length, $end) - 1}]]
    if {[$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
    end_routed_edit $out balanced
    for {set index 0} {$index < $end} {incr index} {
        [$block findInst shift_delay_$index] setDoNotTouch 1
        [$block findNet shift_delay_net_$index] setDoNotTouch 1
    }
    lassign [tree_offsets $ring_flops] slow fast
    figure balanced_shift_tree_offset_ps [format "%.1f %.1f" $slow $fast]
}
set_mode func
follow_tree_references {func shift}

# Repair setup and hold on the extracted wires in both modes. Where slew
# and load are met on the routed wires the rounds leave them alone:
# repairing them spent 45 rounds on edges that the router's own
# allowance for coupling wanted sharper, which no limit asks for.
# Hold keeps 10 ps in hand, because sign-off's extraction read one
# scratchpad input in shift mode 6 ps worse than the router's (run 037).
set hold_margin 10
set limits [expr {[check_types_met $out/routed_electrical.rpt] > 0}]
repair_routed_paths $::env(PLATFORM_DIR)/rcx_patterns.rules $limits
if {[check_types_met $out/eco_electrical.rpt]} { error "stage: pins break their limits after the repair, see $out/eco_electrical.rpt" }

figure route_violations [route_markers $out/markers.rpt]
write_db $out/eco.odb
write_def $out/eco.def

# Report timing on the wires just routed
extract_wires $out/eco.spef
follow_tree_references {func shift}
report_tree eco clk $out
report_corners $out eco $corners
