# Placement checks

# Fail on unconstrained endpoints
proc check_constraints {} {
    with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
    set unconstrained_count 0
    foreach line [split $unconstrained "\n"] {
        if {[regexp {unconstrained endpoints?} $line] && [regexp {(\d+)} $line -> count]} {
            set unconstrained_count $count
        }
}
puts $unconstrained
check unconstrained_endpoints [expr {$unconstrained_count == 0}] "$unconstrained_count endpoints"
}

# Check that macros lie inside the die, on the grid and apart, turned only
# by mirroring
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend macro_faults "$name outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend macro_faults "$name off the grid" }
    if {[$inst getOrient] ni {R0 MY}} { lappend macro_faults "$name turned [$inst getOrient]" }
    if {![$inst isPlaced]} { lappend macro_faults "$name not placed" }
    foreach other $macros {
        if {$other eq $inst || [$other getId] < [$inst getId]} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "$name overlaps [$other getName]"
        }
    }
}
check macros_legal [expr {![llength $macro_faults]}] [join $macro_faults ", "]
check macros_found [expr {[llength $macros] == 3}] "[llength $macros] macros"
}

# Check every supply pin, and each grid from the channel's pins
proc check_supplies {out} {
    set block [ord::get_db_block]
    set floating {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
}
check supply_pins_connected [expr {![llength $floating]}] "[llength $floating] unconnected: [lrange $floating 0 9]"
foreach net {VDD VSS} {
    set whole [expr {![catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]}]
    check grid_$net $whole $message
}
}

# Report utilization and the threshold mix
proc report_usage {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set used [expr {$used + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
}
figure utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]
lassign [slvt_share] cells slvt slvt_pct
figure std_cells $cells
figure slvt_pct [format %.1f $slvt_pct]
check slvt_share [expr {$slvt_pct <= 25.0}] [format "%.1f%% of %d cells" $slvt_pct $cells]
}
