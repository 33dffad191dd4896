# Scan chains in clock tree order

# Give the net that a clock cell drives, or "" for a register or a cell
# outside the tree
proc clock_cell_output {inst pin} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} { return [[$inst findITerm GCLK] getNet] }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} { return [[$inst findITerm Y] getNet] }
    return ""
}

# Collect each clock net's scan flops and the clock nets below it
proc clock_tree_nets {} {
    global scan_tree_flops scan_tree_children scan_tree_root
    array unset scan_tree_flops
    array unset scan_tree_children
    array unset scan_tree_root
    set block [ord::get_db_block]
    set pending {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        lappend scan_tree_flops([$net getName]) $inst
        lappend pending $net
    }

    # Walk up from every leaf net to its root, through buffers, inverters
    # and clock gates
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        set parent ""
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set pin [[$iterm getMTerm] getName]
                if {[clock_cell_output $inst $pin] ne ""} { set parent [$iterm getNet] }
            }
        }
        if {$parent eq ""} {
            set scan_tree_root([$net getName]) $net
            continue
        }
        lappend scan_tree_children([$parent getName]) $net
        lappend pending $parent
    }
}

# Find the net that feeds the next scan input from a net, through
# buffers and inverters, and the element there: a scan flop, a lockup
# latch or the chain's scan_out buffer
proc next_scan_element {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list end $bterm $net] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} { return [list flop $inst $net] }
            if {$pin eq "D" && [string match DLL* $master] && [string match scan_lockup* [$inst getName]]} {
                return [list latch $inst $net]
            }
            if {$pin eq "A" && [string match scan_out_buffer* [$inst getName]]} { return [list end $inst $net] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
    return {}
}

# Read a chain from the net that feeds its first scan input, as segments
# of flops split at lockup latches
proc read_scan_chain {start} {
    set segments {}
    set segment [list $start]
    set net $start
    while 1 {
        lassign [next_scan_element $net] kind inst feed
        if {$kind eq ""} { error "scan order: chain from [$start getName] ends at [$net getName]" }
        if {$kind eq "end"} break
        if {$kind eq "latch"} {
            lappend segments $segment
            set net [[$inst findITerm Q] getNet]
            set segment [list $net $inst]
            continue
        }
        lappend segment $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { error "scan order: [$inst getName] drives no net" }
    }
    lappend segments $segment
    return $segments
}

proc inst_point {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Order flops by depth-first walk of the clock tree, taking at each net the
# nearest branch or flop first, so that consecutive flops share a leaf or
# part at a low branch
proc tree_walk {net members point} {
    global scan_tree_flops scan_tree_children
    set name [$net getName]
    set items {}
    if {[info exists scan_tree_flops($name)]} {
        foreach inst $scan_tree_flops($name) {
            if {[dict exists $members [$inst getName]]} { lappend items [list flop $inst [inst_point $inst]] }
        }
    }
    if {[info exists scan_tree_children($name)]} {
        foreach child $scan_tree_children($name) {
            set centre [subtree_centre $child $members]
            if {$centre ne ""} { lappend items [list net $child $centre] }
        }
    }
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach item $items {
            lassign [lindex $item 2] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] kind object
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend order $object
            set point [inst_point $object]
        } else {
            set below [tree_walk $object $members $point]
            lappend order {*}$below
            if {[llength $below]} { set point [inst_point [lindex $below end]] }
        }
    }
    return $order
}

# Give the mean place of the members below a clock net, or "" if none
proc subtree_centre {net members} {
    global scan_tree_centre
    set key [$net getName]
    if {[info exists scan_tree_centre($key)]} { return $scan_tree_centre($key) }
    lassign [subtree_sum $net $members] count sum_x sum_y
    set centre [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}]
    set scan_tree_centre($key) $centre
    return $centre
}

proc subtree_sum {net members} {
    global scan_tree_flops scan_tree_children
    set name [$net getName]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    if {[info exists scan_tree_flops($name)]} {
        foreach inst $scan_tree_flops($name) {
            if {![dict exists $members [$inst getName]]} continue
            lassign [inst_point $inst] x y
            incr count
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {[info exists scan_tree_children($name)]} {
        foreach child $scan_tree_children($name) {
            lassign [subtree_sum $child $members] n x y
            incr count $n
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    return [list $count $sum_x $sum_y]
}

# Remove buffers and inverters that drive nothing any more
proc prune_scan_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} return
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { prune_scan_net $input }
}

# Order every chain, from the nets that feed their first scan inputs. A
# chain keeps its flops, its lockup latches and its last flop, whose reset
# value scan_out shows. A latch is clocked from the new last flop ahead of
# it and moved beside that flop.
proc order_scan_chains {starts} {
    global scan_tree_root scan_tree_centre
    clock_tree_nets
    set chain 0
    set old_nets {}
    foreach start $starts {
        set segments [read_scan_chain $start]
        set last_segment [expr {[llength $segments] - 1}]
        set previous_latch ""
        set flops 0
        set index 0
        foreach segment $segments {
            set feed [lindex $segment 0]
            set latch ""
            set body [lrange $segment 1 end]
            if {$index > 0} {
                set latch [lindex $segment 1]
                set body [lrange $segment 2 end]
            }
            set fixed {}
            if {$index == $last_segment} {
                set fixed [lindex $body end]
                set body [lrange $body 0 end-1]
            }

            # Walk the tree from the segment's feed
            array unset scan_tree_centre
            set members {}
            foreach inst $body { dict set members [$inst getName] 1 }
            set driver [$feed getFirstOutput]
            set point [expr {$driver ne "NULL" ? [inst_point [$driver getInst]] : [inst_point [lindex $body 0]]}]
            set ordered {}
            foreach root [lsort [array names scan_tree_root]] {
                lappend ordered {*}[tree_walk $scan_tree_root($root) $members $point]
                if {[llength $ordered]} { set point [inst_point [lindex $ordered end]] }
            }
            if {[llength $ordered] != [llength $body]} {
                error "scan order: chain $chain segment $index has [llength $body] flops, the tree reaches [llength $ordered]"
            }
            if {$fixed ne ""} { lappend ordered $fixed }

            # Join the segment again in its new order
            set net $feed
            foreach inst $ordered {
                set pin [$inst findITerm SI]
                lappend old_nets [[$pin getNet] getName]
                $pin disconnect
                $pin connect $net
                set net [[$inst findITerm QN] getNet]
            }

            # Move the latch that ends the segment before this one
            if {$latch ne ""} {
                set first [lindex $ordered 0]
                set clock_pin [$latch findITerm CLK]
                set d_pin [$latch findITerm D]
                set before [lindex $previous_tail end]
                lappend old_nets [[$d_pin getNet] getName]
                $d_pin disconnect
                $d_pin connect [[$before findITerm QN] getNet]
                $clock_pin disconnect
                $clock_pin connect [[$before findITerm CLK] getNet]
                lassign [$before getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
            }
            set previous_tail $ordered
            incr flops [llength $ordered]
            incr index
        }
        figure scan_order_chain_${chain}_flops $flops
        incr chain
    }
    set block [ord::get_db_block]
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { prune_scan_net $net }
    }
}

# Find the net that feeds the first scan input of the chain behind a
# scan_in port
proc scan_chain_feed {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan order: no net on $port" }
    lassign [next_scan_element [$bterm getNet]] kind inst feed
    if {$kind ne "flop"} { error "scan order: $port reaches no scan flop" }
    return $feed
}
