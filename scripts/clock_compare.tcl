# Clock arrivals of the top's flops on one set of wires

source flow/common/stage.tcl
source [env_setting PNR_HOOKS]

set out [env_setting COMPARE_OUT]
set core_clock [env_setting COMPARE_CLOCK]
file mkdir $out

proc compare_fail {message} {
    puts "FAIL $message"
    exit 1
}

# Read the cells, the netlist and the wires
foreach lib [env_setting COMPARE_LIBS] {
    if {![file isfile $lib]} { compare_fail "missing input $lib" }
    read_liberty $lib
}
read_verilog [env_setting COMPARE_NETLIST]
link_design tdma_cluster
if {![file isfile [env_setting COMPARE_SPEF]]} { compare_fail "missing input [env_setting COMPARE_SPEF]" }
read_spef [env_setting COMPARE_SPEF]
puts "wires from [env_setting COMPARE_SPEF]"

# Read the mode behind the built tree, as the timing report does
set ::clock_tree_built 1
foreach sdc [env_setting COMPARE_SDC] { read_sdc $sdc }
aim_at_signoff
set_propagated_clock [all_clocks]

# Write each top flop's early and late arrival
set arrivals {}
set handle [open $out/arrivals.csv w]
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $core_clock] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "tdma_channel"} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        compare_fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
    puts $handle [join [list [get_full_name $pin] $early $late] ,]
}
close $handle
if {[llength $arrivals] < 2} { compare_fail "fewer than two flops on $core_clock" }
puts "arrivals of [llength $arrivals] flops written"

# Expand the late clock path of the earliest and the latest flop
set sorted [lsort -real -index 1 $arrivals]
foreach {side entry} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
    set pin [lindex $entry 0]
    puts "$side flop [get_full_name $pin] at [format %.1f [lindex $entry 1]] ps"
    set handle [open $out/$side.txt w]
    puts $handle [get_full_name $pin]
    close $handle
    report_checks -from $pin -path_delay max -format full_clock_expanded -digits 2 -fields {cap slew input_pins} > $out/$side.rpt
}
puts "DONE clock arrivals"
