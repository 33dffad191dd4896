# Timing report of one level

source flow/common/stage.tcl
source [env_setting PNR_HOOKS]

set top [env_setting REPORT_TOP]
set mode [env_setting REPORT_MODE]
set corner [env_setting REPORT_CORNER]
set core_clock [env_setting REPORT_CLOCK]
set out [env_setting REPORT_OUT]
file mkdir $out
puts "timing of $top in $mode mode at the $corner corner"

proc report_fail {message} {
    puts "FAIL $message"
    exit 1
}

proc input_file {path} {
    if {![file isfile $path]} { report_fail "missing input $path" }
    return $path
}

# Read the cells, the netlist and the extracted wires
foreach lib [env_setting REPORT_LIBS] { read_liberty [input_file $lib] }
read_verilog [input_file [env_setting REPORT_NETLIST]]
link_design $top
read_spef [input_file [env_setting REPORT_SPEF]]

# Check that every net with a load has wires. Unused adder carries have
# none and no load, so they are only counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    report_fail "annotation report not understood"
}
set loaded {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] > 1} { lappend loaded $name }
}
puts "unannotated drivers: $unannotated, of which [llength $loaded] have loads"
if {[llength $loaded]} { report_fail "[llength $loaded] loaded nets have no wires, first [lrange $loaded 0 4]" }

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
foreach sdc [env_setting REPORT_SDC] { read_sdc [input_file $sdc] }
aim_at_signoff
set_propagated_clock [all_clocks]
if {![llength [get_clocks -quiet $core_clock]]} { report_fail "no clock $core_clock in $mode mode" }

proc ps {seconds} { sta::time_sta_ui $seconds }

# Name the ends of the worst path of a side
proc worst_path {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { report_fail "no $side path is timed" }
    set end [lindex $ends 0]
    list [ps [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Report the worst paths of each side
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
set row [list $mode $corner]
foreach {check side} {setup max hold min} {
    lassign [worst_path $side] slack from to
    set total [ps [sta::total_negative_slack_cmd $side]]
    puts [format "FIGURE %s_%s_%s_worst_ps %.1f" $check $mode $corner $slack]
    puts [format "worst %s %s %s: %+.1f ps, TNS %.1f ps, %s -> %s" $check $mode $corner $slack $total $from $to]
    lappend row [format %.1f $slack] [format %.1f $total] $from $to
}
set csv [open $out/paths.csv w]
puts $csv [join $row ,]
close $csv

# Measure the clock at the level's own flops, midway between early and late
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $core_clock] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "tdma_channel"} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        report_fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
}
if {[llength $arrivals] < 2} { report_fail "fewer than two flops on $core_clock" }
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set row [list $mode $corner $core_clock flops [llength $arrivals] $low $mean $high [expr {$high - $low}]]

# Add the clk pins of the channel copies, whose own trees their views hold
set copies [get_cells -quiet -filter "ref_name == tdma_channel" *]
if {[llength $copies]} {
    set pins {}
    foreach copy $copies {
        set pin [get_pins [get_full_name $copy]/clk]
        lappend pins [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    set pin_low [tcl::mathfunc::min {*}$pins]
    set pin_high [tcl::mathfunc::max {*}$pins]
    set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    lappend row $mode $corner $core_clock channel_pins [llength $pins] $pin_low $pin_mean $pin_high [expr {$pin_high - $pin_low}]
}
set csv [open $out/clock.csv w]
foreach {a b c d e f g h i} $row {
    puts $csv [join [list $a $b $c $d $e {*}[lmap value [list $f $g $h $i] { format %.1f $value }]] ,]
    puts [format "clock %s at %s: %d, insertion %.1f to %.1f ps (mean %.1f), spread %.1f ps" $c $d $e $f $h $g $i]
}
close $csv

# Measure each interface's own share of its cycle from its worst path on
# its clock, which leaves out the raw reset's bounded paths to the port
# gates. The external delay is read from the path, so a budget that
# differs from the interface's limit is caught here.
if {$mode eq "func"} {
    source [input_file [env_setting REPORT_INTERFACES scripts/report_interfaces.tcl]]
    if {![dict exists $interfaces $top]} { report_fail "no interfaces listed for $top" }
    set csv [open $out/ports.csv w]
    foreach {name direction clock limit patterns} [dict get $interfaces $top] {
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} { report_fail "interface $name matches no port" }
        set way [expr {$direction eq "in" ? "-from" : "-to"}]
        set report $out/port_[string map {" " _} $name]_$direction.rpt
        report_checks $way $ports -path_group $clock -path_delay max -format full_clock_expanded -digits 1 > $report
        set handle [open $report]
        set text [read $handle]
        close $handle
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { report_fail "no timed path $direction $name" }
        if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[v^]\s+)?(?:input|output) external delay} $text -> external]} {
            report_fail "no external delay on the path $direction $name"
        }
        if {![regexp {Startpoint: (\S+).*Endpoint: (\S+)} $text -> from to]} { report_fail "path $direction $name not understood" }
        set period [get_property [get_clocks $clock] period]
        set external [expr {abs($external)}]
        if {abs($external - $limit) > 0.5} {
            report_fail "interface $name $direction has $external ps outside, its limit is $limit ps"
        }
        set hold_end [lindex [find_timing_paths $way $ports -path_group $clock -path_delay min -group_path_count 1 -sort_by_slack] 0]
        if {$hold_end eq ""} { report_fail "no hold path $direction $name" }
        set hold [ps [$hold_end slack]]
        set left [expr {$period - $limit}]
        set own [expr {$left - $slack}]
        set port [expr {$direction eq "in" ? $from : $to}]
        puts $csv [join [list $name $direction $clock $limit [format %.0f $period] [format %.1f $left] [format %.1f $own] \
            [format %.1f $slack] [format %.1f $hold] $port] ,]
        puts [format "interface %s %s: %.1f of %.1f ps used inside, %.1f ps outside, setup slack %+.1f ps, hold slack %+.1f ps at %s" \
            $name $direction $own $left $limit $slack $hold $port]
    }
    close $csv
}
puts "DONE timing $top $mode $corner"
