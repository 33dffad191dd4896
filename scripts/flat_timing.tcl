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

# Report the worst paths into and out of the channels
set boundary {into {} out_of {}}
foreach channel $channels {
    foreach pin [get_pins $channel/*] {
        if {[get_full_name $pin] eq "$channel/clk"} continue
        dict lappend boundary [expr {[get_property $pin direction] eq "input" ? "into" : "out_of"}] $pin
    }
}
puts "paths through [llength [dict get $boundary into]] channel inputs and [llength [dict get $boundary out_of]] outputs"
foreach {check side} {setup max hold min} {
    set worst {}
    dict for {way pins} $boundary {
        report_checks -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1 > $out/${check}_${way}_channels.rpt
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 3 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} { flat_fail "no $check path runs [string map {_ " "} $way] a channel" }
        lappend worst [ps [[lindex $ends 0] slack]]
        foreach path_end [lrange $ends 0 2] {
            puts "crossing $check [string map {_ " "} $way] channels: [path_line $path_end]"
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
