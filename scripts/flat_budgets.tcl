# Time outside the channels, measured on both levels

source scripts/flat_design.tcl

set period [get_property [get_clocks $core_clock] period]
puts [format "core clock %s period %.1f ps" $core_clock $period]

# Mean clock arrival at each channel copy's flops
set sums [dict create]
foreach pin [flat_flop_clock_pins] {
    set level [flat_level [get_full_name $pin]]
    if {$level eq "top"} continue
    dict incr counts $level
    if {![dict exists $sums $level]} { dict set sums $level 0.0 }
    dict set sums $level [expr {[dict get $sums $level] + [flat_arrival $pin]}]
}
foreach channel $channels {
    if {![dict exists $sums $channel]} { flat_fail "no flop of $channel is clocked by $core_clock" }
    dict set mean $channel [expr {[dict get $sums $channel] / [dict get $counts $channel]}]
    puts [format "mean clock arrival in %s %.1f ps" $channel [dict get $mean $channel]]
}

# Worst value of two properties of a pin, or nothing where it has no path
proc pin_worst {pin properties pick} {
    set values {}
    foreach property $properties {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
    }
    if {![llength $values]} { return {} }
    return [tcl::mathfunc::$pick {*}$values]
}

# Read each channel pin at the cell behind it: an input at the input
# buffer's pin, an output at the output buffer's. An input's time outside
# is its arrival there after the channel's mean clock arrival; an output's
# is the period left after its required time there.
set worst [dict create]
foreach channel $channels {
    set channel_mean [dict get $mean $channel]
    foreach pin [get_pins $channel/*] {
        set name [get_full_name $pin]
        if {$name eq "$channel/clk"} continue
        set input [expr {[get_property $pin direction] eq "input"}]
        set port [regsub {\[\d+\]$} [string range $name [string length $channel/] end] {}]
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
            if {[get_property $leaf is_hierarchical]} continue
            if {$input != ([get_property $leaf direction] eq "input")} continue
            if {$input} {
                set arrival [pin_worst $leaf {arrival_max_rise arrival_max_fall} max]
                if {$arrival eq ""} continue
                set outside [expr {$arrival - $channel_mean}]
            } else {
                set required {}
                foreach edge {rise fall} {
                    set arrival [pin_worst $leaf arrival_max_$edge max]
                    set slack [pin_worst $leaf slack_max_$edge min]
                    if {$arrival ne "" && $slack ne ""} { lappend required [expr {$arrival + $slack}] }
                }
                if {![llength $required]} continue
                set outside [expr {$period + $channel_mean - [tcl::mathfunc::min {*}$required]}]
            }
            if {![dict exists $worst $port] || $outside > [lindex [dict get $worst $port] 1]} {
                dict set worst $port [list [expr {$input ? "in" : "out"}] $outside $name]
            }
        }
    }
}
if {![dict size $worst]} { flat_fail "no channel pin has a timed path" }

# Write the worst of each port over the eight copies
set csv [open $out/budgets.csv w]
puts $csv "port,direction,outside_ps,pin"
foreach port [lsort [dict keys $worst]] {
    lassign [dict get $worst $port] direction outside name
    puts $csv [format "%s,%s,%.1f,%s" $port $direction $outside $name]
    puts [format "outside %-14s %-3s %7.1f ps at %s" $port $direction $outside $name]
}
close $csv
puts "DONE flat budgets $mode $corner"
