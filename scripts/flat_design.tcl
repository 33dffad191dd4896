# Both levels read flat

proc flat_fail {message} {
    puts "FAIL $message"
    exit 1
}

proc flat_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { flat_fail "setting $name is empty" }
    return $::env($name)
}

proc flat_file {path} {
    if {![file isfile $path] || ![file readable $path]} { flat_fail "missing input $path" }
    return $path
}

set mode [flat_setting FLAT_MODE]
set corner [flat_setting FLAT_CORNER]
set stage [flat_setting FLAT_CLUSTER_STAGE]
set core_clock [flat_setting FLAT_CLOCK]
set out [flat_setting FLAT_OUT]
file mkdir $out
if {$stage ni {place cts final}} { flat_fail "cluster stage $stage is not place, cts or final" }
puts "flat $mode mode at the $corner corner, cluster from its $stage stage"

# Check every input before reading any
set libs [lmap lib [flat_setting FLAT_LIBS] { flat_file $lib }]
set channel_netlist [flat_file [flat_setting CHANNEL_NETLIST]]
set cluster_netlist [flat_file [flat_setting CLUSTER_NETLIST]]
set cluster_spef [flat_file [flat_setting CLUSTER_SPEF]]
set sdc [flat_file [flat_setting FLAT_SDC]]
set channels {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}
set channel_spefs [dict create {*}[string map {= " "} [flat_setting CHANNEL_SPEFS]]]
foreach channel $channels {
    if {![dict exists $channel_spefs $channel]} { flat_fail "no SPEF given for $channel" }
    flat_file [dict get $channel_spefs $channel]
}

# Read the cells and both netlists
foreach lib $libs { read_liberty $lib }
read_verilog $channel_netlist
read_verilog $cluster_netlist
link_design tdma_cluster
foreach channel $channels {
    set cell [get_cells -quiet $channel]
    if {![llength $cell] || [get_property $cell ref_name] ne "tdma_channel"} {
        flat_fail "$channel is not a tdma_channel in $cluster_netlist"
    }
}
puts "linked tdma_cluster with [llength $channels] channel copies"

# Read each level's wires, every channel copy by its own path
read_spef $cluster_spef
foreach channel $channels {
    read_spef -path $channel [dict get $channel_spefs $channel]
}

# Check that every net with a load has wires. A driver without loads
# (an unused full-adder carry) has no wires in either SPEF and is only
# counted, and an input port is always taken as loaded.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    flat_fail "annotation report not understood"
}
set loaded {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend loaded $name }
}
set unannotated_max [flat_setting FLAT_UNANNOTATED_MAX]
puts "unannotated drivers: $unannotated, of which [llength $loaded] have loads"
if {[llength $loaded] > $unannotated_max} {
    flat_fail "[llength $loaded] nets with loads have no wires (at most $unannotated_max), first [lrange $loaded 0 4]"
}

# Find each channel tree's root, the one cell on the channel's clk net
set roots {}
foreach channel $channels {
    set leaf {}
    foreach pin [get_pins -quiet -of_objects [get_nets $channel/clk] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} { lappend leaf $pin }
    }
    if {[llength $leaf] != 1} { flat_fail "$channel/clk reaches [llength $leaf] cells, not one tree root" }
    dict set roots $channel [lindex $leaf 0]
}

# Read the mode's constraints
if {$stage ne "place"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    # The placed top has no clock tree: the clock mux drives every top
    # flop and channel pin on one net, which would give the channel roots
    # a slew of tens of ns. The core clock therefore also starts at each
    # channel root, with the slew that the channel's own constraints give
    # its clk port, and the top's own flops stay ideal.
    rename create_clock sdc_create_clock
    proc create_clock {args} {
        set name [lsearch -exact $args -name]
        if {$name >= 0 && [lindex $args $name+1] eq $::core_clock} {
            set args [lreplace $args end end [concat [lindex $args end] [dict values $::roots]]]
        }
        sdc_create_clock {*}$args
    }
    read_sdc $sdc
    rename create_clock ""
    rename sdc_create_clock create_clock
    set_propagated_clock [dict values $roots]
    set_assigned_transition [flat_setting FLAT_ROOT_SLEW] [dict values $roots]
    puts "ESTIMATE placed top: ideal top clocks, estimated top wires, channel trees from their roots"
}
if {$stage eq "cts"} { puts "ESTIMATE top clock tree built, top wires estimated" }
if {![llength [get_clocks -quiet $core_clock]]} { flat_fail "no clock $core_clock in $sdc" }

# Clock pins of the flops on the core clock, SRAMs and clock gates left out
proc flat_flop_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $::core_clock] {
        set cell [get_property [$pin instance] ref_name]
        if {![string match ICG* $cell] && ![string match fakeram* $cell]} { lappend pins $pin }
    }
    return $pins
}

# Level of an instance path: its channel copy, else top
proc flat_level {name} {
    if {[regexp {^(u_chan[0-7])/} $name -> channel]} { return $channel }
    return top
}

# Clock arrival at a pin in ps, midway between early and late
proc flat_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        flat_fail "no clock arrival at [get_full_name $pin] (early $early, late $late)"
    }
    expr {($early + $late) / 2.0}
}

# Balance the ideal top against the channel trees. The top's tree will be
# built to the channels' mean insertion delay, so the ideal top flops are
# given that latency.
set ::top_latency 0.0
if {$stage eq "place"} {
    set sum 0.0
    set count 0
    foreach pin [flat_flop_clock_pins] {
        if {[flat_level [get_full_name $pin]] eq "top"} continue
        set sum [expr {$sum + [flat_arrival $pin]}]
        incr count
    }
    if {!$count} { flat_fail "no channel flop is clocked by $core_clock" }
    set ::top_latency [expr {$sum / $count}]
    set_clock_latency $::top_latency [get_clocks $core_clock]
    puts [format "ESTIMATE ideal top latency %.1f ps, the mean of %d channel flops" $::top_latency $count]
}
