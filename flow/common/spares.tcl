# Spare-cell groups

# Read the group content and one level's aims from the spare targets
proc read_spare_targets {path level} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set kinds {}
    set aims [dict create]
    set section ""
    foreach line [split $text "\n"] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        if {[regexp {^\[(\w+)\]$} $line -> section]} continue
        if {$section eq "kinds" && [regexp {^(\w+)\s*=\s*\{(.*)\}$} $line -> kind fields]} {
            set rule [dict create kind $kind ties "" optional false]
            foreach {-> key value} [regexp -all -inline {(\w+)\s*=\s*("[^"]*"|[^,\s]+)} $fields] {
                dict set rule $key [string trim $value \"]
            }
            lappend kinds $rule
        } elseif {$section eq $level && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            dict set aims $key [string trim $value \"]
        }
    }
    if {![llength $kinds] || ![dict exists $aims distance_um]} { error "spares: $path has no kinds or no \[$level\] distance" }
    dict set aims kinds $kinds
    return $aims
}

# Collect the free stretches of every row, with the placed cells taken out
proc find_free_rows {} {
    global spare_free spare_orient spare_site spare_row spare_origin
    array unset spare_free
    array unset spare_orient
    set block [ord::get_db_block]
    set spare_origin [[$block getCoreArea] xMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend spare_free([$box yMin]) [list [$box xMin] [$box xMax]]
        set spare_orient([$box yMin]) [$row getOrient]
        set spare_site [[$row getSite] getWidth]
        set spare_row [$box dy]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        take_sites [$inst getBBox]
    }
}

proc take_sites {box} {
    global spare_free spare_row
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $spare_row} {
        if {![info exists spare_free($y)]} continue
        set left {}
        foreach span $spare_free($y) {
            lassign $span low high
            if {$high <= [$box xMin] || $low >= [$box xMax]} {
                lappend left $span
                continue
            }
            if {$low < [$box xMin]} { lappend left [list $low [$box xMin]] }
            if {$high > [$box xMax]} { lappend left [list [$box xMax] $high] }
        }
        set spare_free($y) $left
    }
}

# Place a group's cells in abutting lines on free sites, the block's
# middle as near a point as the rows allow and inside a window. Returns
# the distance from the point, or "" where the window holds no room.
proc place_spare_group {insts lines point window} {
    global spare_free spare_orient spare_site spare_row spare_origin

    # Share the cells out over the lines, the next cell to the shortest
    set widths [lrepeat $lines 0]
    set members [lrepeat $lines {}]
    foreach inst $insts {
        set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset members $shortest [concat [lindex $members $shortest] [list $inst]]
        lset widths $shortest [expr {[lindex $widths $shortest] + [[$inst getMaster] getWidth]}]
    }
    set widest [tcl::mathfunc::max {*}$widths]

    # Try every row as the lowest line and keep the nearest fit
    lassign [lmap value $point { expr {int($value)} }] target_x target_y
    lassign $window window_x1 window_y1 window_x2 window_y2
    set best ""
    foreach y [lsort -integer [array names spare_free]] {
        if {$y < $window_y1 || $y + $lines * $spare_row > $window_y2} continue
        set dy [expr {abs($y + $lines * $spare_row / 2.0 - $target_y)}]
        if {$best ne "" && $dy >= $best_distance} continue
        set starts [list [list $window_x1 [expr {$window_x2 - $widest}]]]
        for {set line 0} {$line < $lines} {incr line} {
            set row_y [expr {$y + $line * $spare_row}]
            if {![info exists spare_free($row_y)]} {
                set starts {}
                break
            }
            set fits {}
            foreach span $spare_free($row_y) {
                lassign $span low high
                set high [expr {$high - [lindex $widths $line]}]
                foreach start $starts {
                    lassign $start from to
                    set from [expr {max($from, $low)}]
                    set to [expr {min($to, $high)}]
                    if {$from <= $to} { lappend fits [list $from $to] }
                }
            }
            set starts $fits
        }
        foreach start $starts {
            lassign $start from to
            set x [expr {min(max($target_x - $widest / 2, $from), $to)}]
            set x [expr {$spare_origin + int(round(double($x - $spare_origin) / $spare_site)) * $spare_site}]
            if {$x < $from} { incr x $spare_site }
            if {$x > $to} { incr x -$spare_site }
            if {$x < $from} continue
            set distance [expr {hypot($x + $widest / 2.0 - $target_x, $dy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { return "" }

    # Set the lines down, locked, in the orientation of their rows
    lassign $best x y
    for {set line 0} {$line < $lines} {incr line} {
        set row_y [expr {$y + $line * $spare_row}]
        set step $x
        foreach inst [lindex $members $line] {
            $inst setOrient $spare_orient($row_y)
            $inst setLocation $step $row_y
            $inst setPlacementStatus LOCKED
            take_sites [$inst getBBox]
            incr step [[$inst getMaster] getWidth]
        }
    }
    return $best_distance
}

# Create one group, place it and tie its inputs. NAND2 inputs go high and
# all others low, so that a later fix finds both constants routed in
# every group. Flops are tied low, clock and scan pins included.
proc add_spare_group {number kinds flops lines point window} {
    set block [ord::get_db_block]
    set prefix [format spare_g%02d $number]
    set insts {}
    set ties [dict create]
    foreach rule $kinds {
        if {[dict get $rule optional] && !$flops} continue
        set master [[ord::get_db] findMaster [dict get $rule master]]
        if {$master eq "NULL"} { error "spares: no master [dict get $rule master]" }
        for {set index 0} {$index < [dict get $rule count]} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_[dict get $rule kind]_$index]
            lappend insts $inst
            if {[dict get $rule ties] ne ""} { dict set ties $inst [dict get $rule ties] }
        }
    }
    set distance [place_spare_group $insts $lines $point $window]
    if {$distance eq ""} {
        foreach inst $insts { odb::dbInst_destroy $inst }
        return ""
    }

    foreach side {lo hi} {
        set tie_net($side) [odb::dbNet_create $block ${prefix}_$side]
    }
    foreach inst $insts {
        set kind [lindex [split [$inst getName] _] 2]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $ties $inst]} {
                $iterm connect $tie_net([dict get $ties $inst])
            } elseif {[$iterm isInputSignal] && ![dict exists $ties $inst]} {
                $iterm connect $tie_net([expr {$kind eq "nand2" ? "hi" : "lo"}])
            }
        }
    }
    return [list $prefix $distance [llength $insts]]
}

# Keep repair and buffering off the spares and their tie nets, once their
# supply pins are connected
proc keep_spares {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match spare_g* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_g\d+_(lo|hi)$} [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# Give the middle of each group's cells
proc spare_centres {} {
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_g\d+)_} [$inst getName] -> prefix]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $prefix]} {
            lassign [dict get $boxes $prefix] x1 y1 x2 y2
            dict set boxes $prefix [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set boxes $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres {}
    dict for {prefix box} $boxes {
        lassign $box x1 y1 x2 y2
        lappend centres [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    }
    return $centres
}

# Measure the farthest any site of any row lies from its nearest group,
# in um, stepping along the middle of each row
proc spare_reach {step_um} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {int($step_um * $dbu)}]
    set centres [spare_centres]
    set worst 0.0
    set where {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set points {}
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend points $x }
        lappend points [$box xMax]
        foreach x $points {
            set nearest 1e18
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set where [list $x $y]
            }
        }
    }
    return [list [expr {sqrt($worst) / $dbu}] [expr {[lindex $where 0] / $dbu}] [expr {[lindex $where 1] / $dbu}]]
}

# Report the spares' share of the other standard cells' area, and check
# the reach over every row site against the level's distance aim. The
# share is only a figure here, because the aim is taken on the final
# layout, and repair and hold buffers add about half again to the top's
# cell area.
proc report_spares {aims} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set spare_area 0.0
    set cell_area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
        if {[string match spare_g* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr cells
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    figure spare_cells $cells
    figure spare_area_um2 [format %.2f $spare_area]
    figure spare_area_pct [format %.2f [expr {100.0 * $spare_area / $cell_area}]]

    lassign [spare_reach 1.0] reach x y
    figure spare_row_reach_um [format %.2f $reach]
    check spare_reach [expr {$reach <= [dict get $aims distance_um]}] \
        [format "farthest row site %.2f um from a group, at %.1f %.1f, at most %s" $reach $x $y [dict get $aims distance_um]]
}
