# Synthesis of one level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synthesis: $name is not set"
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set filelist [setting SYNTH_FILELIST]
set_thread_count [setting THREADS 4]

# Read slow Liberty, cells before macros
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register by its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [setting SYNTH_RESETS rst_n]

# Price leaky Vt twins so that SLVT is used only on late paths
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# Read the RTL
set sources {}
set includes {}
set handle [open $filelist]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*|#.*} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend includes [string trimright $dir +]
    } else {
        lappend sources $line
    }
}
close $handle

set options [list -top $top]
foreach dir $includes { lappend options -include $dir }
foreach param [setting SYNTH_PARAMS none] {
    if {$param ne "none"} { lappend options -parameter $param }
}
foreach box [setting SYNTH_BLACKBOX none] {
    if {$box ne "none"} { lappend options -blackbox $box }
}
read_rtl {*}$options {*}$sources

# Read constraints
foreach sdc [setting SYNTH_SDC] { read_sdc -read_dir /opt/signoff $sdc }

# Build the netlist
synthesize -stages $out/stages
report_results
write_netlist $out/netlist.v

# Count cells, area and Vt flavours
set counts [dict create]
set areas [dict create]
set flavours [dict create R 0 L 0 SL 0 other 0]
set total 0
set total_area 0.0
set boxes 0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
        dict incr counts $master
        dict set areas $master 0.0
        incr boxes
        continue
    }
    set area [get_property $lib_cell area]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
        incr total
        set total_area [expr {$total_area + $area}]
    } else {
        dict incr flavours other
        set macro_area [expr {$macro_area + $area}]
    }
    dict incr counts $master
    dict set areas $master $area
}

set report [open $out/cells.rpt w]
puts $report [format "%-32s %8s %12s" cell count area_um2]
foreach master [lsort [dict keys $counts]] {
    set count [dict get $counts $master]
    puts $report [format "%-32s %8d %12.3f" $master $count [expr {$count * [dict get $areas $master]}]]
}
close $report

set slvt_pct [expr {$total ? 100.0 * [dict get $flavours SL] / $total : 0.0}]
set report [open $out/area.rpt w]
puts $report "top $top"
puts $report "parameters [setting SYNTH_PARAMS none]"
puts $report "std_cells $total"
puts $report "std_cell_area_um2 [format %.2f $total_area]"
puts $report "macros [dict get $flavours other]"
puts $report "macro_area_um2 [format %.2f $macro_area]"
puts $report "black_boxes $boxes"
puts $report "lvt [dict get $flavours L]"
puts $report "rvt [dict get $flavours R]"
puts $report "slvt [dict get $flavours SL]"
puts $report "slvt_pct [format %.1f $slvt_pct]"
close $report

puts "SYNTH top $top cells $total area [format %.1f $total_area] macros [dict get $flavours other] slvt_pct [format %.1f $slvt_pct]"
