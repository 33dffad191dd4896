# Channel pin order

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set pin_layer [[ord::get_db_tech] findLayer $pin_layer_north_south]
set track_pitch [expr {[$pin_layer getPitchX] / double($dbu)}]
set track_offset 0.012
set pin_width [expr {[$pin_layer getWidth] / double($dbu)}]
set pin_depth 0.2
set pin_step [expr {$pin_tracks_apart * $track_pitch}]

# List the ports of a pattern, buses in bit order
proc ports_of {pattern} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    set found [lsearch -all -inline -glob $names $pattern]
    set keyed [lmap name $found {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            list $base $index $name
        } else {
            list $name -1 $name
        }
    }]
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -index 0 $sorted]
    return [lmap item $sorted { lindex $item 2 }]
}

# List the ports of several patterns in the order given, each once
proc ports_in_order {patterns} {
    set result {}
    foreach pattern $patterns {
        foreach name [ports_of $pattern] {
            if {$name ni $result} { lappend result $name }
        }
    }
    if {![llength $result]} { error "pins: no port matches $patterns" }
    return $result
}

# List bits lo to hi of a bus
proc bus_bits {base lo hi} {
    set result {}
    for {set bit $lo} {$bit <= $hi} {incr bit} { lappend result "$base\[$bit\]" }
    return $result
}

# Spread pins evenly over a stretch of an edge, on the pin layer's tracks
proc spread_pins {names edge from to} {
    global pin_layer_north_south track_pitch track_offset pin_width pin_depth pin_step die_height
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    if {$step < $pin_step} {
        error [format "pins: %d pins on %s need %.1f um, the stretch %.1f to %.1f has %.1f" \
            $count $edge [expr {$count * $pin_step}] $from $to [expr {$to - $from}]]
    }
    set y [expr {$edge eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
    set index 0
    foreach name $names {
        set x [expr {$from + ($index + 0.5) * $step}]
        set x [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x $y] \
            -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
        incr index
    }
    puts [format "pins %s %d from %.2f to %.2f, %.3f um apart" $edge $count $from $to $step]
}

# Find the stretches of the edges that the macros leave to the logic
set west_logic [expr {$core_margin_x + $staging_width + $macro_pin_halo}]
set east_logic [expr {$die_width - $core_margin_x - $staging_width - $macro_pin_halo}]
set queue_logic [expr {$core_margin_x + $queue_width + $macro_pin_halo}]
set south_middle [expr {($west_logic + $east_logic) / 2}]

# Order the south edge: the low half of each beat beside the west staging
# half, the request port and the clock and reset copy in the middle, where
# the top's tree and reset copy run along the south channel, and the high
# half east
set south_west [bus_bits rd_data 0 127]
set south_middle_pins [ports_in_order {rd_valid rd_tag* rd_last rd_err clk rst_n ar_valid ar_ready ar_tag* ar_addr*}]
set south_east [bus_bits rd_data 128 255]

set middle_width [expr {[llength $south_middle_pins] * $pin_step * 1.5}]
spread_pins $south_west south $west_logic [expr {$south_middle - $middle_width / 2}]
spread_pins $south_middle_pins south [expr {$south_middle - $middle_width / 2}] [expr {$south_middle + $middle_width / 2}]
spread_pins $south_east south [expr {$south_middle + $middle_width / 2}] $east_logic

# Order the north edge: control, register, event and translation ports over
# the queue SRAM, where the register and queue logic lies, then the
# scratchpad port across the rest of the width, low half west and its
# handshake and strobes in the middle
set north_control [ports_in_order {test_mode scan_en scan_in* scan_out* chan_id* bist_* idle reg_req_* reg_rsp_* ev_* inv_* tr_*}]
set north_scratchpad [concat [bus_bits sp_data 0 127] [ports_in_order {sp_valid sp_ready sp_strb*}] [bus_bits sp_data 128 255]]
spread_pins $north_control north 0.5 $queue_logic
spread_pins $north_scratchpad north $queue_logic [expr {$die_width - 0.5}]

# Check that every port has a place
set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]]} continue
    $bterm getName
}]
check pins_placed [expr {![llength $unplaced]}] $unplaced
