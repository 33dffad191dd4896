# Metal-only ECO through spare cells

source flow/common/stage.tcl
set level [env_setting LEVEL]
source flow/$level/settings.tcl
source flow/$level/common.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the spare base
if {$level eq "channel"} {
    read_views_corners $corners
} else {
    read_cluster_corners $corners
}
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
if {$level eq "cluster"} { aim_at_signoff }
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

# Time the base on its own extracted wires
extract_wires $out/start.spef
report_corners $out start $corners

# Record every cell, its master and its place
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
figure start_cells [dict size $start_cells]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the unused spares: every input still on its group's tie net
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_(\w+)_\d+$} [$inst getName] -> group kind]} continue
    if {$kind in {tielo tiehi}} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match ${group}_lo [$net getName]] && ![string match ${group}_hi [$net getName]]} { set tied 0 }
    }
    if {$tied} { dict lappend free $kind $inst }
}
foreach kind [lsort [dict keys $free]] { puts "eco: [llength [dict get $free $kind]] free $kind spares" }

# Read the gate list
set gates {}
set reconnects {}
set handle [open [env_setting GATES]]
while {[gets $handle line] >= 0} {
    set words [split [string trim $line]]
    switch [lindex $words 0] {
        gate { lappend gates [lrange $words 1 end] }
        reconnect { lappend reconnects [lrange $words 1 end] }
        "" {}
        default { error "eco: unknown line $line" }
    }
}
close $handle
figure eco_gates [llength $gates]

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $name]} { error "eco: net $name is not in the layout" }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Find the place of each net's start cells, the pins of the changed
# points included, to which a gate on that net is drawn
proc net_points {name taken} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    set points {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match spare_g* [$inst getName]]} continue
            lappend points [inst_centre $inst]
        }
    }
    foreach pair $taken {
        lassign $pair nets inst
        if {$name in $nets} { lappend points [inst_centre $inst] }
    }
    return $points
}

# Give each gate the nearest free spare of its kind, gates with the most
# placed neighbours first, so that a gate between two new gates follows them
set reconnect_nets [lmap item $reconnects { lindex $item 2 }]
set taken {}
set remaining $gates
while {[llength $remaining]} {
    set best_index -1
    set best_count -1
    set best_points {}
    for {set index 0} {$index < [llength $remaining]} {incr index} {
        set gate [lindex $remaining $index]
        set points {}
        foreach pair [lrange $gate 1 end] {
            lassign [split $pair =] pin net
            lappend points {*}[net_points $net $taken]
            if {$net in $reconnect_nets} {
                foreach item $reconnects {
                    lassign $item point point_pin point_net
                    if {$point_net eq $net} { lappend points [inst_centre [$block findInst $point]] }
                }
            }
        }
        if {[llength $points] > $best_count} {
            set best_index $index
            set best_count [llength $points]
            set best_points $points
        }
    }
    set gate [lindex $remaining $best_index]
    set remaining [lreplace $remaining $best_index $best_index]
    set kind [lindex $gate 0]
    if {![llength $best_points]} { error "eco: gate $gate has no placed neighbour" }
    set x [expr {[tcl::mathop::+ {*}[lmap point $best_points { lindex $point 0 }]] / [llength $best_points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $best_points { lindex $point 1 }]] / [llength $best_points]}]
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} { error "eco: no free $kind spare left" }
    set choice ""
    set distance 1e18
    foreach inst [dict get $free $kind] {
        lassign [inst_centre $inst] cx cy
        set length [expr {hypot($cx - $x, $cy - $y)}]
        if {$length < $distance} {
            set distance $length
            set choice $inst
        }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $choice]
    set nets [lmap pair [lrange $gate 1 end] { lindex [split $pair =] 1 }]
    lappend taken [list $nets $choice [lrange $gate 1 end]]
    puts "eco: $kind [join [lrange $gate 1 end]] on [$choice getName], [format %.1f [expr {$distance / 1000.0}]] um from its logic"
}

# Join each spare to the cone's nets, off its ties. The spares are held
# against repair, so each is freed for its own edit and held again.
set touched [dict create]
foreach item $taken {
    lassign $item nets inst pairs
    $inst setDoNotTouch 0
    foreach pair $pairs {
        lassign [split $pair =] pin name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        set net [eco_net $name]
        $iterm connect $net
        dict set touched $name 1
    }
    $inst setDoNotTouch 1
}

# Move each changed point to its new logic. The old logic stays in place,
# unloaded, since nothing may be removed.
foreach item $reconnects {
    lassign $item point pin name
    set inst [$block findInst $point]
    if {$inst eq "NULL"} { error "eco: no cell $point" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    dict set touched [$old getName] 1
    $iterm disconnect
    $iterm connect [eco_net $name]
    dict set touched $name 1
}
figure eco_spares_used [llength $taken]
figure eco_points_reconnected [llength $reconnects]

# Route the touched nets alone
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
figure eco_nets_touched [dict size $touched]
global_route -end_incremental -congestion_report_file $out/congestion.rpt
if {$level eq "channel"} {
    detailed_route -output_drc $out/markers.rpt -droute_end_iter $droute_iterations -verbose 1
} else {
    detailed_route -output_drc $out/markers.rpt -droute_end_iter $droute_iterations \
        -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
figure route_violations [count_markers $out/markers.rpt]

# Check that every cell stays as it was
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr changed
        puts "eco: $name added"
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
        puts "eco: $name changed"
    }
}
set missing 0
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL"} { incr missing }
}
figure eco_cells_changed $changed
check cells_unchanged [expr {$changed == 0 && $missing == 0}] "$changed changed, $missing missing"

write_db $out/eco.odb
write_def $out/eco.def

# Time the patched layout on its extracted wires
extract_wires $out/eco.spef
if {$level eq "channel"} {
    report_tree eco clk
} else {
    report_tree eco clk $out
}
report_corners $out eco $corners
finish_checks
