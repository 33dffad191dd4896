# Cluster floorplan

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl

set out [env_setting OUT_DIR]
file mkdir $out

# Read the netlist, the channel as a hardened block
read_views slow
read_lef [env_setting CHANNEL_LEF]
foreach lib [env_setting CHANNEL_LIBS none] {
    if {$lib ne "none"} { read_liberty $lib }
}
read_verilog [env_setting NETLIST]
link_design tdma_cluster
read_constraints [env_setting SDC_FILES]

# Size the strip from the channel's outline
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_master [[ord::get_db] findMaster tdma_channel]
set channel_width [expr {[$channel_master getWidth] / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]
set core_width [expr {2 * $edge_channel + ($channel_count - 1) * $channel_pitch + $channel_width}]
set core_height [expr {$channel_height + 2 * $edge_channel}]
figure channel_gap_um [format %.3f [expr {$channel_pitch - $channel_width}]]
figure channel_width_um [format %.3f $channel_width]
figure channel_height_um [format %.3f $channel_height]
figure core_width_um [format %.3f $core_width]
figure core_height_um [format %.3f $core_height]
figure aspect_ratio [format %.2f [expr {$core_width / $core_height}]]

# The die is the core, so that the outer channels are no wider than the rest
initialize_floorplan -site $site \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the channels in a row, unmirrored, at the common track pitch
set block [ord::get_db_block]
for {set index 0} {$index < $channel_count} {incr index} {
    set inst [$block findInst u_chan$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tdma_channel"} {
        error "floorplan: no channel instance u_chan$index"
    }
    set x [expr {$edge_channel + $index * $channel_pitch}]
    place_macro -macro_name u_chan$index -location [list $x $edge_channel] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "channel %s at %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Rows stop at the channels, then taps and end caps
cut_rows
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Pins and supply grid
source flow/cluster/pins.tcl
source flow/cluster/pdn.tcl

# Scan flops in place of plain ones, as in the channel
source flow/channel/scan_swap.tcl

# Find the stripes north and south of the channels, and the gaps between
# them and at both ends
source flow/common/spares.tcl
set spare_aims [read_spare_targets $spare_targets cluster]
set reach [expr {([dict get $spare_aims distance_um] - $spare_distance_margin) * $dbu}]
set core [$block getCoreArea]
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdma_channel"} continue
    set box [$inst getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels [lsort -integer -index 0 $channels]
set bottom [tcl::mathfunc::min {*}[lmap box $channels { lindex $box 1 }]]
set top [tcl::mathfunc::max {*}[lmap box $channels { lindex $box 3 }]]
set gaps {}
set from [$core xMin]
foreach box $channels {
    lappend gaps [list $from [lindex $box 0]]
    set from [lindex $box 2]
}
lappend gaps [list $from [$core xMax]]

# Put a group in each stripe at the middle of every gap, end and channel,
# each inside the stripe and halfway to its neighbours
set columns {}
foreach gap $gaps { lappend columns [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}] }
foreach box $channels { lappend columns [expr {([lindex $box 0] + [lindex $box 2]) / 2}] }
set columns [lsort -integer $columns]
set sites {}
foreach stripe [list [list [$core yMin] $bottom] [list $top [$core yMax]]] {
    lassign $stripe low high
    set index 0
    foreach x $columns {
        set left [expr {$index ? ([lindex $columns $index-1] + $x) / 2 : [$core xMin]}]
        set right [expr {$index < [llength $columns] - 1 ? ([lindex $columns $index+1] + $x) / 2 : [$core xMax]}]
        lappend sites [list $x [expr {($low + $high) / 2}] [list $left $low $right $high]]
        incr index
    }
}

# Add groups up each gap and end, evenly over the part that the stripes'
# groups do not reach
set south_y [expr {([$core yMin] + $bottom) / 2}]
set north_y [expr {($top + [$core yMax]) / 2}]
foreach gap $gaps {
    lassign $gap x1 x2
    set half_width [expr {($x2 - $x1) / 2.0}]
    set rise [expr {sqrt($reach ** 2 - $half_width ** 2)}]
    set low [expr {$south_y + $rise}]
    set span [expr {$north_y - $rise - $low}]
    if {$span <= 0} continue
    set count [expr {int(ceil($span / (2 * $rise)))}]
    for {set index 0} {$index < $count} {incr index} {
        lappend sites [list [expr {($x1 + $x2) / 2}] [expr {int($low + ($index + 0.5) * $span / $count)}] \
            [list $x1 $bottom $x2 $top]]
    }
}

# Place the groups, with flops in the share of them that the aims ask
find_free_rows
set flop_share [dict get $spare_aims flop_group_share]
set groups 0
foreach site $sites {
    lassign $site x y window
    set flops [expr {ceil(($groups + 1) * $flop_share) > ceil($groups * $flop_share)}]
    set placed [add_spare_group $groups [dict get $spare_aims kinds] $flops $spare_group_lines [list $x $y] $window]
    if {$placed eq ""} {
        puts [format "spares: no free room near %.2f %.2f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
        continue
    }
    lassign $placed prefix distance cells
    puts [format "spares: %s of %d cells at %.2f %.2f, %.2f um from its point" $prefix $cells \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / $dbu}]]
    incr groups
}
global_connect
keep_spares
figure spare_groups $groups
report_spares $spare_aims

write_db $out/floorplan.odb
write_def $out/floorplan.def
finish_checks
