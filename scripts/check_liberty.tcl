# Liberty view against the routed level's timing

source flow/common/stage.tcl

set corner [env_setting VIEW_CORNER]
set mode [env_setting VIEW_MODE]
set liberty [env_setting LIBERTY]
set tolerance [env_setting TOLERANCE_PS 3]
puts "check_liberty: $liberty against the routed [env_setting IN_DB] in $mode mode at the $corner corner"

# Read the level with one corner, and a block's view of that corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
switch $corner {
    slow { set libs $::env(SLOW_LIBS) }
    typical { set libs $::env(TYPICAL_LIBS) }
    fast { set libs $::env(FAST_LIBS) }
    default { error "check_liberty: no corner $corner" }
}
if {[info exists ::env(CHANNEL_LEF)] && $::env(CHANNEL_LEF) ne ""} {
    read_lef $::env(CHANNEL_LEF)
    lappend libs [env_setting CHANNEL_LIB]
}
foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
source [env_setting PNR_HOOKS]
aim_at_signoff
set_propagated_clock [all_clocks]
read_spef [env_setting SPEF_FILE]

# Time without uncertainty, as the view is written
set_clock_uncertainty 0 [all_clocks]

proc clock_port {clock} {
    return [get_full_name [lindex [get_property $clock sources] 0]]
}

# Worst path to an output from a register or a block's clock pin, since
# an input port may reach the output through logic alone
proc register_path {port edge side} {
    foreach path [find_timing_paths -from [all_clocks] -to $port -${edge}_to $port -path_delay $side \
        -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} { return $path }
    }
    return ""
}

# Collect the timer's figures and the view's query for each
set measured {}

# Insertion delay of each clock, earliest and latest at the registers,
# a block's own tree included
foreach clock [all_clocks] {
    with_output_to_variable text { report_clock_latency -clock [get_full_name $clock] -include_internal_latency -digits 3 }
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> early late]} {
        error "check_liberty: no latency of [get_full_name $clock]"
    }
    set port [clock_port $clock]
    lappend measured [list "$port insertion earliest" $early "$mode $port - min_clock_tree_path cell_rise early input_net_transition=0"]
    lappend measured [list "$port insertion latest" $late "$mode $port - max_clock_tree_path cell_rise late input_net_transition=0"]
}

# Port arcs at one load, with ideal edges at every input
set load [env_setting CHECK_LOAD_FF 5]
foreach name [env_setting CHECK_PORTS] {
    set port [get_ports $name]
    if {[get_property $port direction] eq "output"} {
        set_load $load $port
        foreach edge {rise fall} {
            foreach {side delay} {max late min early} {
                set path [register_path $port $edge $side]
                if {$path eq ""} { error "check_liberty: no $side path to $name from a register" }
                set related [clock_port [get_property $path startpoint_clock]]
                lappend measured [list "$name $edge $delay clock-to-output" [get_property $path arrival] \
                    "$mode $name $related rising_edge cell_$edge $delay input_net_transition=0 load=$load"]
            }
        }
    } else {
        set path [lindex [find_timing_paths -from $port -path_delay max] 0]
        if {$path eq ""} { error "check_liberty: no path from $name" }
        set clock [get_property $path endpoint_clock]
        set_input_delay 0 -clock $clock $port
        set period [get_property $clock period]
        set related [clock_port $clock]
        foreach edge {rise fall} {
            foreach {side check_type sign offset} [list max setup 1 $period min hold 1 0] {
                set path [lindex [find_timing_paths -from $port -${edge}_from $port -path_delay $side] 0]
                if {$path eq ""} {
                    check "arc $name $edge $check_type" 0 "no $side path from the port"
                    continue
                }
                lappend measured [list "$name $edge $check_type" [expr {$offset - $sign * [get_property $path slack]}] \
                    "$mode $name $related ${check_type}_rising ${edge}_constraint late related_pin_transition=0 constrained_pin_transition=0"]
            }
        }
    }
}

# Look the same arcs up in the view's tables
set queries [join [lmap item $measured { lindex $item 2 }] \n]
set answers [split [exec python3 scripts/liberty.py lookup $liberty << $queries 2>@1] \n]
foreach item $measured answer $answers {
    lassign $item what timer
    if {![regexp {^VALUE (-?[0-9.]+) } $answer -> view]} {
        check "arc $what" 0 "no arc in the view ($answer)"
        continue
    }
    set difference [expr {$view - $timer}]
    check "arc $what" [expr {abs($difference) <= $tolerance}] \
        [format "view %.1f ps, timer %.1f ps, difference %+.1f ps" $view $timer $difference]
}

# Every input but the clocks and the held pins has setup and hold arcs
set missing {}
set inputs 0
foreach line [split [exec python3 scripts/liberty.py arcs $liberty] \n] {
    if {![regexp {^PIN (\S+) (\S+) setup=(\S+) hold=(\S+)$} $line -> pin role setup hold]} {
        error "check_liberty: cannot read '$line'"
    }
    if {$role ne "data"} continue
    incr inputs
    if {$setup eq "-" || $hold eq "-"} { lappend missing $pin }
}
check "inputs with setup and hold arcs" [expr {$inputs > 0 && ![llength $missing]}] \
    "[expr {$inputs - [llength $missing]}] of $inputs [lrange $missing 0 4]"

if {[info exists ::failed_checks]} {
    puts "check_liberty: FAIL"
} else {
    puts "check_liberty: PASS"
}
finish_checks
