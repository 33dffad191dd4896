# Common steps of every router stage

proc env_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "stage: $name is not set"
}

# Read technology, cells and macros
proc read_views {corner} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    switch $corner {
        slow { set libs $::env(SLOW_LIBS) }
        typical { set libs $::env(TYPICAL_LIBS) }
        fast { set libs $::env(FAST_LIBS) }
        default { error "stage: no corner $corner" }
    }
    foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
}

# Count queries that match nothing, so that a stale constraint stops the flow
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::matched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set result [::matched_QUERY {*}$args]
        if {![llength $result] && "-quiet" ni $args} {
            incr ::unmatched
            puts "CHECK FAIL constraint matches nothing: QUERY $args"
        }
        return $result
    }]
}
set ::unmatched 0

# Read the SDC files and stop at a constraint that matches nothing
proc read_constraints {files} {
    foreach file $files {
        set before $::unmatched
        read_sdc $file
        if {$::unmatched != $before} {
            error "stage: $file names objects that do not exist"
        }
    }
}

# Print a figure for the make log
proc figure {name value} {
    puts "FIGURE $name $value"
}

# Print a check result and remember failures
proc check {name passed {detail ""}} {
    if {$passed} {
        puts "CHECK PASS $name $detail"
    } else {
        puts "CHECK FAIL $name $detail"
        lappend ::failed_checks $name
    }
}

proc finish_checks {} {
    if {[info exists ::failed_checks] && [llength $::failed_checks]} {
        error "stage: failed checks: $::failed_checks"
    }
}

# Count the SLVT share among the standard cells
proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
        if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
        incr total
        if {$flavour eq "SL"} { incr slvt }
    }
    return [list $total $slvt [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
}
