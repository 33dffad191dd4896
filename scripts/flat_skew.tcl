# Clock skew over both levels

source scripts/flat_design.tcl

proc spread {arrivals} {
    set times [dict values $arrivals]
    expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc mean {arrivals} {
    expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}
}

# Name the earliest and the latest pin
proc extremes {arrivals} {
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    list [lindex $sorted 0] [lindex $sorted 1] [lindex $sorted end-1] [lindex $sorted end]
}

# Measure every flop's clock arrival, by level
set levels [dict create top {}]
foreach channel $channels { dict set levels $channel {} }
foreach pin [flat_flop_clock_pins] {
    set name [get_full_name $pin]
    set level [flat_level $name]
    set time [expr {$level eq "top" && $stage eq "place" ? $::top_latency : [flat_arrival $pin]}]
    dict set levels $level $name $time
}
dict for {level arrivals} $levels {
    if {![dict size $arrivals]} { flat_fail "no flop of $level is clocked by $core_clock" }
}
puts "flops on $core_clock: [join [lmap level [dict keys $levels] { format %s=%d $level [dict size [dict get $levels $level]] }]]"

# Report each channel copy's insertion delay at its pin and inside it
set channel_flops {}
set insertion [open $out/insertion.csv w]
puts $insertion "channel,pin_ps,inside_mean_ps,inside_min_ps,inside_max_ps,spread_ps"
set channel_spread 0.0
foreach channel $channels {
    set arrivals [dict get $levels $channel]
    set channel_flops [dict merge $channel_flops $arrivals]
    set at_pin [expr {$stage eq "place" ? 0.0 : [flat_arrival [dict get $roots $channel]]}]
    set times [dict values $arrivals]
    set own [spread $arrivals]
    set channel_spread [expr {max($channel_spread, $own)}]
    set row [list $channel $at_pin [expr {[mean $arrivals] - $at_pin}] \
        [expr {[tcl::mathfunc::min {*}$times] - $at_pin}] [expr {[tcl::mathfunc::max {*}$times] - $at_pin}] $own]
    puts $insertion [join [lmap value $row { expr {[string is double $value] ? [format %.1f $value] : $value} }] ,]
    puts [format "insertion %s: %.1f ps to its clk pin, %.1f ps inside (%.1f to %.1f), spread %.1f ps" {*}$row]
}
close $insertion

# Judge the spread of each part against its share
set top_flops [dict get $levels top]
set all_flops [dict merge $channel_flops $top_flops]
set overall [spread $all_flops]
set top_spread [spread $top_flops]
set offset [expr {abs([mean $channel_flops] - [mean $top_flops])}]
lassign [extremes $all_flops] early_pin early late_pin late

set limit [flat_setting FLAT_SKEW_CHANNEL_PS]
# Judge the 100 ps over both levels, and report each level's use of the
# plan's split against its share without failing on it, since the split only
# lets each level be closed alone and the flat figure is the target itself
puts [format "%s skew within a channel %s %s: %.1f ps (share %s)" \
    [expr {$channel_spread <= $limit ? "WITHIN" : "OVER"}] $mode $corner $channel_spread $limit]
if {$stage eq "place"} {
    puts "FAIL skew in the top $mode $corner: not measured, the placed top has no clock tree"
    puts "FAIL skew between levels $mode $corner: not measured, the placed top has no clock tree"
    puts [format "FAIL skew over both levels %s %s: not measured, %.1f ps among the channel flops alone" \
        $mode $corner [spread $channel_flops]]
} else {
    set limit [flat_setting FLAT_SKEW_TOP_PS]
    puts [format "%s skew in the top %s %s: %.1f ps (share %s)" \
        [expr {$top_spread <= $limit ? "WITHIN" : "OVER"}] $mode $corner $top_spread $limit]
    set limit [flat_setting FLAT_SKEW_LEVELS_PS]
    puts [format "%s skew between levels %s %s: %.1f ps between the two levels' mean arrivals (share %s)" \
        [expr {$offset <= $limit ? "WITHIN" : "OVER"}] $mode $corner $offset $limit]
    set limit [flat_setting FLAT_SKEW_PS]
    puts [format "%s skew over both levels %s %s: %.1f ps (limit %s)" \
        [expr {$overall <= $limit ? "PASS" : "FAIL"}] $mode $corner $overall $limit]
}
puts [format "worst pair: %s at %.1f ps, %s at %.1f ps" $early_pin $early $late_pin $late]

# Keep the figures for the run table
set csv [open $out/skew.csv w]
puts $csv [join [list $mode $corner $stage [format %.1f $overall] [format %.1f $channel_spread] \
    [format %.1f $top_spread] [format %.1f $offset] $early_pin $late_pin] ,]
close $csv
puts "DONE flat skew $mode $corner"
