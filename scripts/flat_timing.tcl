# Flat setup and hold of both levels

source scripts/flat_design.tcl

proc ps {seconds} { sta::time_sta_ui $seconds }

# Describe a path by its ends and their levels
proc path_line {path_end} {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    format "%+.1f ps %s -> %s (%s to %s)" [ps [$path_end slack]] $start $end [flat_level $start] [flat_level $end]
}

# Report the worst paths of every group
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt

# Sum up each check
set figures {}
foreach {check side} {setup max hold min} {
    set worst [ps [sta::worst_slack_cmd $side]]
    set total [ps [sta::total_negative_slack_cmd $side]]
    dict set figures $check [list $worst $total]
    set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    puts [format "%s %s %s %s: worst slack %+.1f ps, TNS %.1f ps" $verdict $check $mode $corner $worst $total]
}

# Find the leaf pin behind each channel pin: the input buffer of an input
# and the output buffer of an output. The worst slack through a channel
# pin is read there, because a search through all 7,000 pins at once had
# not ended after 12 minutes once the top's tree was built.
set behind {into {} out_of {}}
foreach channel $channels {
    foreach pin [get_pins $channel/*] {
        set name [get_full_name $pin]
        if {$name eq "$channel/clk"} continue
        set way [expr {[get_property $pin direction] eq "input" ? "into" : "out_of"}]
        set leaves {}
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
            if {[get_property $leaf is_hierarchical]} continue
            if {($way eq "into") == ([get_property $leaf direction] eq "input")} { lappend leaves $leaf }
        }
        if {![llength $leaves]} { flat_fail "no cell behind the channel pin $name" }
        dict lappend behind $way {*}$leaves
    }
}
puts "paths through [llength [dict get $behind into]] pins behind channel inputs and [llength [dict get $behind out_of]] behind outputs"

# Report the worst paths into and out of the channels
foreach {check side} {setup max hold min} {
    set worst {}
    dict for {way leaves} $behind {
        set ranked {}
        foreach leaf $leaves {
            set slack [get_property $leaf slack_$side]
            if {[string is double -strict $slack]} { lappend ranked [list $slack $leaf] }
        }
        if {![llength $ranked]} { flat_fail "no $check path runs [string map {_ " "} $way] a channel" }
        set ranked [lsort -real -index 0 $ranked]
        lappend worst [lindex $ranked 0 0]
        set report $out/${check}_${way}_channels.rpt
        file delete $report
        foreach item [lrange $ranked 0 2] {
            set leaf [lindex $item 1]
            set ends [find_timing_paths -through $leaf -path_delay $side -group_path_count 1 -sort_by_slack]
            puts "crossing $check [string map {_ " "} $way] channels: [path_line [lindex $ends 0]]"
            report_checks -through $leaf -path_delay $side -format full_clock_expanded -digits 1 >> $report
        }
    }
    dict lappend figures $check [tcl::mathfunc::min {*}$worst]
}

# Keep the figures for the run table
set csv [open $out/timing.csv w]
set values [lmap value [concat [dict get $figures setup] [dict get $figures hold]] { format %.1f $value }]
puts $csv [join [list $mode $corner $stage {*}$values] ,]
close $csv
puts "DONE flat timing $mode $corner"
