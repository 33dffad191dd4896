# Channel functional ECO

source flow/common/stage.tcl
source flow/channel/settings.tcl
source flow/channel/common.tcl
source flow/channel/checks.tcl
source flow/common/scan_order.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read release 1.1's routed channel with sign-off's extracted wires
read_views_corners $corners
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
set_propagated_clock [all_clocks]
free_test_inputs
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow [env_setting START_SPEF_SLOW]
read_spef -corner fast [env_setting START_SPEF_FAST]
report_corners $out start $corners

set db [ord::get_db]
set block [ord::get_db_block]

# Record every start cell and its place
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
figure start_cells [dict size $start_places]

# Take the fill out, so that the new cells find free sites. The fill is
# put back by position under the same names, so only gaps that change get
# new fill cells.
remove_fillers
global_route -start_incremental

# Read the edit list
set edits {}
set handle [open [env_setting EDITS]]
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} { lappend edits $line }
}
close $handle

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco1_* $name]} { error "eco: net $name is not in the layout" }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Create the copied gates and the new flops. A new flop is the scan twin
# of its synthesized cell. Its clock and scan pins are joined once it is
# placed, and its neighbour in the RTL gives its clock.
set touched [dict create]
set new_insts {}
set new_flops {}
set old_data_nets {}
foreach line $edits {
    set words [split $line]
    switch [lindex $words 0] {
        cell {
            lassign $words kind name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "eco: can't create $name of $master" }
            lappend new_insts $inst
            foreach pair [lrange $words 3 end] {
                lassign [split $pair =] pin net_name
                set net [eco_net $net_name]
                eco_connect $inst $pin $net
                dict set touched $net_name 1
            }
        }
        flop {
            lassign $words kind name master output data sibling_name
            regexp {x(\d+)} $master -> drive
            regexp {_ASAP7_75t_(\w+)$} $master -> flavour
            set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
            set sibling [$block findInst $sibling_name]
            if {$sibling eq "NULL"} { error "eco: no flop $sibling_name beside $name" }
            set inst [odb::dbInst_create $block $scan_master $name]
            lappend new_insts $inst
            lappend new_flops [list $inst $sibling]
            foreach {pin net} [list QN [eco_net $output] D [eco_net $data]] {
                eco_connect $inst $pin $net
                dict set touched [$net getName] 1
            }
        }
        reconnect {
            lassign $words kind name pin net_name
            set inst [$block findInst $name]
            set iterm [$inst findITerm $pin]
            lappend old_data_nets [$iterm getNet]
            dict set touched [[$iterm getNet] getName] 1
            eco_connect $inst $pin [eco_net $net_name]
            dict set touched $net_name 1
        }
        default { error "eco: unknown edit $line" }
    }
}
figure eco_cells_copied [expr {[llength $new_insts] - [llength $new_flops]}]
figure eco_flops_added [llength $new_flops]

# Sweep the gates that fed only the replaced logic
set swept {}
set pending $old_data_nets
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [string match SDFH* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || ![$iterm isInputSignal] || [$input getSigType] ne "SIGNAL"} continue
        dict set touched [$input getName] 1
        lappend pending $input
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
figure eco_cells_swept [llength $swept]
set handle [open $out/swept.txt w]
puts $handle [join $swept \n]
close $handle

# Place each new cell at the middle of the pins it connects to, after
# its inputs, so that a gate fed only by new gates lands beside them
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed_new [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk scan_en}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[lsearch -exact $new_insts $neighbour] >= 0 && ![dict exists $placed_new [$neighbour getName]]} continue
                lassign [inst_centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed_new [$inst getName] 1
    }
}
if {[dict size $placed_new] != [llength $new_insts]} { error "eco: [expr {[llength $new_insts] - [dict size $placed_new]}] new cells have no place" }

# Legalize the new cells alone, with every start cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
}

# Give each new flop the clock leaf and scan enable of the nearest flop of
# its clock, and stitch it into the chain after that flop, so that the
# shift path is as short as its neighbours' and needs no hold padding
proc clock_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { return [$net getName] }
        set net [[$inst findITerm A] getNet]
    }
}

set roots [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_insts $inst] >= 0} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $roots [$leaf getName]]} { dict set roots [$leaf getName] [clock_root $leaf] }
}
foreach pair $new_flops {
    lassign $pair flop sibling
    set root [dict get $roots [[[$sibling findITerm CLK] getNet] getName]]
    lassign [inst_centre $flop] x y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_insts $inst] >= 0} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {[dict get $roots [$leaf getName]] ne $root} continue
        lassign [inst_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance >= $best_distance} continue
        set output [[$inst findITerm QN] getNet]
        lassign [next_scan_element $output] kind next feed
        if {$kind ne "flop" || $feed ne $output} continue
        set best_distance $distance
        set best [list $inst $next]
    }
    if {$best eq ""} { error "eco: no chain of clock $root near [$flop getName]" }
    lassign $best before after
    set leaf [[$before findITerm CLK] getNet]
    set enable [[$before findITerm SE] getNet]
    foreach {pin net} [list CLK $leaf SE $enable SI [[$before findITerm QN] getNet]] {
        set old [[$flop findITerm $pin] getNet]
        if {$old ne "NULL"} { dict set touched [$old getName] 1 }
        eco_connect $flop $pin $net
        dict set touched [$net getName] 1
    }
    eco_connect $after SI [[$flop findITerm QN] getNet]
    puts "eco: [$flop getName] on [$leaf getName], [format %.1f [expr {$best_distance / 1000.0}]] um from [$before getName], stitched before [$after getName]"
}

# State the chain lengths for the scan check
set chain 0
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
}]] {
    set flops 0
    foreach segment [read_scan_chain [[$block findBTerm $port] getNet]] {
        incr flops [llength [lsearch -all -inline -not -exact [lrange $segment 1 end] ""]]
    }
    regexp {\[(\d+)\]} $port -> chain
    figure scan_chain_${chain}_flops $flops
}

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "eco: $name moved"
    }
}
figure eco_cells_moved $moved
check start_cells_in_place [expr {$moved == 0}] "$moved moved"

# Fill the rows again, then route the touched nets
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
figure eco_nets_touched [dict size $touched]
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/markers.rpt -droute_end_iter $droute_iterations -verbose 1
figure route_violations [count_markers $out/markers.rpt]

write_db $out/eco.odb
write_def $out/eco.def

# Time the patched layout on its extracted wires
extract_wires $out/eco.spef
report_tree eco clk
report_corners $out eco $corners
finish_checks
