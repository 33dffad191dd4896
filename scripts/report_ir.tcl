# Static drop of one level

source flow/common/stage.tcl

set top [env_setting REPORT_TOP]
set out [env_setting REPORT_OUT]
set volts [env_setting REPORT_VOLTS]
set scale [env_setting REPORT_SCALE]
file mkdir $out
puts "static drop of $top at the workload and at $scale times its power"

proc report_fail {message} {
    puts "FAIL $message"
    exit 1
}

proc input_file {path} {
    if {![file isfile $path]} { report_fail "missing input $path" }
    return $path
}

# Read the layout at the typical corner with the sign-off's wires
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_setting REPORT_LEFS none]] {
    if {$lef ne "none"} { read_lef [input_file $lef] }
}
foreach lib [env_setting REPORT_LIBS] { read_liberty [input_file $lib] }
read_def [input_file [env_setting REPORT_DEF]]
read_spef [input_file [env_setting REPORT_SPEF]]
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 have no resistance in the platform, which stops the
# analysis, so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Read the workload's activity, one entry a pin, as sign-off recorded it
# from its run of the sustained workload on this layout's netlist. The
# file sets a Tcl array, which is read in a safe interpreter.
set activity_file [input_file [env_setting REPORT_ACTIVITY]]
interp create -safe reader
reader eval { namespace eval ::so {} }
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { reader eval $line }
}
close $handle
array set activity [reader eval { array get ::so::activity }]
interp delete reader
if {![array size activity]} { report_fail "no activity in $activity_file" }
puts "activity of [array size activity] pins and ports read"

# Give every pin of a cell its recorded activity, in transitions per ns
set_cmd_units -time ns
set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    } elseif {[get_property [$pin instance] ref_name] ne "tdma_channel"} {
        lappend missing $name
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
puts "activity given to $annotated pins, [llength $missing] pins without"
if {[llength $missing]} { report_fail "[llength $missing] pins have no recorded activity, first [lrange $missing 0 4]" }
report_power > $out/power.rpt

# Price every instance: cells by their activity, SRAMs with their given
# power on top, channel copies at the channel's own total
set macro_power [env_setting REPORT_MACRO_POWER]
set block_power 0.0
if {[env_setting REPORT_BLOCK_POWER none] ne "none"} {
    set handle [open [input_file [env_setting REPORT_BLOCK_POWER]]]
    if {![regexp {total_w (\S+)} [read $handle] -> block_power] || $block_power <= 0} {
        report_fail "no channel power in $::env(REPORT_BLOCK_POWER)"
    }
    close $handle
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set table [open $out/instances.csv w]
puts $table "instance,cell,x0_um,y0_um,x1_um,y1_um,power_w"
set total 0.0
set power {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "tdma_channel"} {
        set watts $block_power
    } else {
        set cell [get_cells -quiet $name]
        set watts 0.0
        if {[llength $cell]} { set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3] }
        if {[dict exists $macro_power $master]} { set watts [expr {$watts + [dict get $macro_power $master]}] }
    }
    if {$watts > 0} {
        dict set power $name $watts
        set total [expr {$total + $watts}]
    }
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $micron} }]
    puts $table [join [list [string map {\\ {}} $name] $master {*}$corners $watts] ,]
}
close $table
if {$total <= 0} { report_fail "the instances draw no power" }
set totals [open $out/power.txt w]
puts $totals "total_w $total"
close $totals
puts [format "FIGURE power_mw %.3f" [expr {$total * 1e3}]]

# Feed each rail at its sources: the bumps' points on M9 for the cluster,
# the supply pins for the channel
set sources [env_setting REPORT_SOURCES]
foreach net {VDD VSS} {
    set level [expr {$net eq "VDD" ? $volts : 0.0}]
    if {$sources ne "pins"} {
        file copy -force [input_file ${sources}_$net.vsrc] $out/sources_$net.vsrc
        continue
    }
    set handle [open $out/sources_$net.vsrc w]
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set size [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($micron)}]
                puts $handle [format "%.4f, %.4f, %.3f, %g" [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] $size $level]
            }
        }
    }
    close $handle
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Solve each rail at the workload's power, then again with every
# instance at the scaled power
foreach {load factor} [list workload 1.0 scaled $scale] {
    dict for {name watts} $power { set_pdnsim_inst_power -inst $name -power [expr {$watts * $factor}] }
    puts [format "FIGURE power_%s_mw %.3f" $load [expr {$total * $factor * 1e3}]]
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -vsrc $out/sources_$net.vsrc -voltage_file $out/voltage_${net}_$load.csv \
            -enable_em -em_outfile $out/current_${net}_$load.csv
    }
}
puts "DONE drop $top"
