# Channel clock tree

source flow/common/stage.tcl
source flow/channel/settings.tcl
source flow/channel/common.tcl
source flow/channel/checks.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the placed channel at both corners
read_views_corners $corners
read_db [env_setting IN_DB]
read_constraints [env_setting SDC_FILES]
free_test_inputs

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(PNR_DONT_USE)
set_max_fanout $max_fanout [current_design]

# Take the SRAMs off the clock before the tree is built. The tree builder
# would otherwise give them a macro tree of their own and clock them well
# ahead of the flops that feed them.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {[$net getName] ne "clk"} { error "cts: [$inst getName] is clocked by [$net getName], not by the clk port" }
    $pin disconnect
    lappend srams $inst
}
figure srams_unclocked [llength $srams]

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[clock_tree_bound] \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Give each SRAM a clock buffer of its own, fed from the net that feeds the
# nearest ungated leaf buffer, so that it is clocked like the flops around
# it. Hung on a leaf net itself, its pin load slowed that leaf's flops.
proc gated {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return 1 }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return 1 }
        set net [[lindex $inputs 0] getNet]
    }
}

set leaf_buffers {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops && ![gated $net]} { lappend leaf_buffers [$driver getInst] }
}
figure ungated_leaf_buffers [llength $leaf_buffers]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 1e12
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set name [string map {. _} [$sram getName]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set step [expr {int($sram_clock_buffer_offset * $dbu)}]
    set x [expr {$pin_x < $core_middle ? $pin_x + $step : $pin_x - $step - [$buffer_master getWidth]}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "sram %s clocked by %s from %s" [$sram getName] [$buffer getName] [$feed getName]]
}

# Order each chain along the tree, so that neighbours on a chain share a
# leaf buffer or part low in the tree. Hold on a shift path then sees
# little of the derated clock path that the two flops do not share.
source flow/common/scan_order.tcl
set feeds {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend feeds [scan_chain_feed "scan_in\[$chain\]"]
}
order_scan_chains $feeds
global_connect
detailed_placement

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
set_propagated_clock [all_clocks]
free_test_inputs
estimate_parasitics -placement
report_tree tree clk
report_corners $out tree $corners

# Repair slew and load, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the repaired tree and timing
estimate_parasitics -placement
report_tree cts clk
report_corners $out cts $corners
report_clock_skew -digits 1 > $out/skew.rpt
report_clock_latency -digits 1 >> $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_constraints
report_usage

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
finish_checks
