# Spare groups on a routed level

source flow/common/stage.tcl
set level [env_setting LEVEL]
source flow/$level/settings.tcl
source flow/$level/common.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the routed level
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

# Record every start cell and its place
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
figure start_cells [dict size $start_places]

# Group content, in the base's R flavour. The kit has no two-input
# multiplexer, so AO22 stands for it, with a spare inverter on the select.
set group_kinds {
    tielo TIELOx1 1  tiehi TIEHIx1 1  nand2 NAND2x1 2  nor2 NOR2x1 2  inv INVx1 2
    buf BUFx2 1  aoi22 AOI22x1 1  oai22 OAI22x1 1  xor2 XOR2x1 1  ao22 AO22x1 1
}
set flop_master SDFHx1

proc standard_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return 0 }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} { return 0 }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { return 0 }
    return 1
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getDieArea]
set cells {}
foreach inst [$block getInsts] {
    if {[standard_cell $inst]} { lappend cells [inst_centre $inst] }
}

# Find where the groups go, each an x, a y and whether it has flops
set points {}
if {$level eq "channel"} {
    # A grid over the die, one group in each square that holds cells, at
    # the point of the cells' own box nearest the square's middle, so that
    # a square cut by an SRAM puts its group beside its cells
    set columns 4
    set rows 4
    set width [expr {double([$die xMax] - [$die xMin]) / $columns}]
    set height [expr {double([$die yMax] - [$die yMin]) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set low_x [expr {[$die xMin] + $column * $width}]
            set low_y [expr {[$die yMin] + $row * $height}]
            set box {}
            foreach cell $cells {
                lassign $cell x y
                if {$x < $low_x || $x >= $low_x + $width || $y < $low_y || $y >= $low_y + $height} continue
                if {![llength $box]} {
                    set box [list $x $y $x $y]
                } else {
                    lassign $box x1 y1 x2 y2
                    set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
                }
            }
            if {![llength $box]} continue
            lassign $box x1 y1 x2 y2
            set x [expr {min(max($low_x + $width / 2, $x1), $x2)}]
            set y [expr {min(max($low_y + $height / 2, $y1), $y2)}]
            lappend points [list [expr {int($x)}] [expr {int($y)}] 1]
        }
    }
} else {
    # Along both stripes, at the middle of every gap, end and partition;
    # then halfway up each gap or end that holds cells there. Every other
    # group carries the flops.
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "tdma_channel"} {
            lappend partitions [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
        }
    }
    set partitions [lsort -integer -index 0 $partitions]
    set bottom [tcl::mathfunc::min {*}[lmap box $partitions { lindex $box 2 }]]
    set top [tcl::mathfunc::max {*}[lmap box $partitions { lindex $box 3 }]]
    set gaps {}
    set from [$die xMin]
    foreach box $partitions {
        lappend gaps [list $from [lindex $box 0]]
        set from [lindex $box 1]
    }
    lappend gaps [list $from [$die xMax]]
    set columns {}
    foreach gap $gaps box [concat $partitions {{}}] {
        lappend columns [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
        if {[llength $box]} { lappend columns [expr {([lindex $box 0] + [lindex $box 1]) / 2}] }
    }
    foreach y [list [expr {([$die yMin] + $bottom) / 2}] [expr {($top + [$die yMax]) / 2}]] {
        set flops 1
        foreach x $columns {
            lappend points [list $x $y $flops]
            set flops [expr {!$flops}]
        }
    }
    set middle [expr {($bottom + $top) / 2}]
    set reach [expr {($top - $bottom) / 4}]
    set flops 1
    foreach gap $gaps {
        lassign $gap x1 x2
        set held 0
        foreach cell $cells {
            lassign $cell x y
            if {$x >= $x1 && $x < $x2 && abs($y - $middle) < $reach} { set held 1; break }
        }
        if {!$held} continue
        lappend points [list [expr {($x1 + $x2) / 2}] $middle $flops]
        set flops [expr {!$flops}]
    }
}
figure spare_groups [llength $points]

# Take the fill out, so that the groups find free sites
remove_fillers
global_route -start_incremental

# Create each group at its point
set spares {}
set group 0
foreach point $points {
    lassign $point x y flops
    set prefix [format spare_g%02d $group]
    set kinds $group_kinds
    if {$flops} { lappend kinds flop $flop_master 2 }
    foreach {kind master count} $kinds {
        for {set index 0} {$index < $count} {incr index} {
            set name ${prefix}_${kind}_$index
            set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] $name]
            if {$inst eq "NULL"} { error "spares: can't create $name of $master" }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
        }
    }
    incr group
}
figure spare_cells [llength $spares]

# Legalize the spares alone, with every start cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
}

# Measure how far legalizing took each spare from its group's point
set worst 0
foreach inst $spares {
    regexp {^spare_g(\d+)_} [$inst getName] -> group
    lassign [lindex $points [scan $group %d]] x y
    lassign [inst_centre $inst] cx cy
    set worst [expr {max($worst, hypot($cx - $x, $cy - $y))}]
}
figure spare_legalize_worst_um [format %.2f [expr {$worst / 1000.0}]]

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "spares: $name moved"
    }
}
figure spare_cells_moved $moved
check start_cells_in_place [expr {$moved == 0}] "$moved moved"

# Fill the rows again before any tie wire is routed, since fill put back
# after routing can land on a wire
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# Tie every spare input to its group's tie cells. NAND2 inputs go high and
# all others low, so that both constants are routed in every group for a
# later fix to take.
set tie_nets 0
foreach inst $spares {
    regexp {^(spare_g\d+)_(\w+)_\d+$} [$inst getName] -> prefix kind
    if {$kind eq "tielo" || $kind eq "tiehi"} {
        set side [expr {$kind eq "tielo" ? "lo" : "hi"}]
        set net [$block findNet ${prefix}_$side]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${prefix}_$side]
            incr tie_nets
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        continue
    }
    set side [expr {$kind eq "nand2" ? "hi" : "lo"}]
    set net [$block findNet ${prefix}_$side]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_$side]
        incr tie_nets
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
    }
}
figure spare_tie_nets $tie_nets
foreach inst $spares { set_dont_touch [get_cells [$inst getName]] }

# Route the tie nets alone
if {$level eq "channel"} {
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    detailed_route -output_drc $out/markers.rpt -droute_end_iter $droute_iterations -verbose 1
} else {
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    detailed_route -output_drc $out/markers.rpt -droute_end_iter $droute_iterations \
        -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
figure route_violations [count_markers $out/markers.rpt]

write_db $out/spares.odb
write_def $out/spares.def

# Time the level on its extracted wires
extract_wires $out/spares.spef
if {$level eq "channel"} {
    report_tree spares clk
} else {
    report_tree spares clk $out
}
report_corners $out spares $corners
finish_checks
