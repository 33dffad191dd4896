# Cluster pin order

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Expand a bus into its bits, lowest first
proc bits {name} {
    set found [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
        set pin [$term getName]
        if {![string match $name $pin] && ![string match "$name\\\[*\\\]" $pin]} continue
        set pin
    }]]
    if {![llength $found]} { error "pins: no port matches $name" }
    return $found
}

# Place pins in the given order along one edge, centred on a point of it
proc spread_pins {pins edge layer centre pitch} {
    global die_width die_height
    set start [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]
    foreach pin $pins {
        switch $edge {
            north { set location [list $start $die_height] }
            south { set location [list $start 0] }
            west { set location [list 0 $start] }
            east { set location [list $die_width $start] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

proc channel_box {index} {
    global dbu
    set box [[[ord::get_db_block] findInst u_chan$index] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# North: each scratchpad port straight above the channel's own pin
for {set index 0} {$index < $channel_count} {incr index} {
    set inst [$block findInst u_chan$index]
    set origin [expr {[[$inst getBBox] xMin] / double($dbu)}]
    foreach pin [bits sp${index}_*] {
        set inner [string map [list sp${index}_ sp_] $pin]
        set term [[$inst getMaster] findMTerm $inner]
        if {$term eq "NULL"} { error "pins: the channel has no pin $inner for $pin" }
        set box [$term getBBox]
        set x [expr {$origin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $pin -layer $pin_layer_north_south -location [list $x $die_height] -force_to_die_boundary
    }
}

# South: each AXI port under the middle of its four channels, request
# first, then the read channel
set axi_order {arvalid arready arid araddr arlen arsize arburst rvalid rready rid rresp rlast rdata}
foreach port {0 1} {
    set first [expr {4 * $port}]
    set centre [expr {([lindex [channel_box [expr {$first + 1}]] 1] + [lindex [channel_box [expr {$first + 2}]] 0]) / 2.0}]
    set pins [concat {*}[lmap name $axi_order { bits axi${port}_$name }]]
    spread_pins $pins south $pin_layer_north_south $centre $pin_pitch
}

# South: clock and core reset in the middle, between the two AXI ports,
# where the clock mux and the reset synchronizers sit
spread_pins {clk rst_n} south $pin_layer_north_south [expr {$die_width / 2.0}] $pin_pitch

# West: test access, the ring's input and the IOMMU, from south to north
set west_order [concat test_mode scan_en scan_clk [bits scan_in] [bits scan_out] bist_start bist_done bist_fail \
    [bits node_id] ring_clk ring_rst_n ring_in_valid [bits ring_in_data] \
    iommu_req_valid iommu_req_ready [bits iommu_req_vpn] [bits iommu_req_chan] \
    iommu_rsp_valid iommu_rsp_ready [bits iommu_rsp_chan] [bits iommu_rsp_ppn] iommu_rsp_huge iommu_rsp_fault \
    iommu_inv_valid iommu_inv_ready [bits iommu_inv_vpn] iommu_inv_all iommu_inv_done]
set west_pitch [expr {floor(($die_height - 8.0) / [llength $west_order] / 0.048) * 0.048}]
spread_pins $west_order west $pin_layer_east_west [expr {$die_height / 2.0}] $west_pitch

# East: the ring's output
spread_pins [concat ring_out_valid [bits ring_out_data]] east $pin_layer_east_west [expr {$die_height / 2.0}] $pin_pitch

# Every port must have its place
set loose [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] ne "NONE" && [$term getFirstPinPlacementStatus] ne "UNPLACED"} continue
    $term getName
}]
check pins_placed [expr {![llength $loose]}] "[llength $loose] ports without a place [lrange $loose 0 5]"
