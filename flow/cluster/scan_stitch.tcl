# Top scan chains by domain and location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Follow a clock net back through buffers and clock gates to the clock
# mux at its root, and name the functional clock port that the mux takes
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "scan: clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match OA222* $master] || [string match AO22* $master]} {
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {$input eq "NULL"} continue
                foreach bterm [$input getBTerms] {
                    if {[$bterm getName] in {clk ring_clk}} { return [$bterm getName] }
                }
            }
            error "scan: clock mux [$inst getName] takes neither clk nor ring_clk"
        }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock net [$net getName] is driven by $master"
        }
    }
    error "scan: no clock root within 64 cells"
}

# The top's own scan flops by domain, with their places from the first
# global placement. The channels' chains pass through the channels, and
# the spare flops, whose clocks are tied, join no chain.
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {[clock_root [[$inst findITerm CLK] getNet]] eq "ring_clk"} {
        lappend ring_flops [list $inst $x $y]
    } else {
        lappend core_flops [list $inst $x $y]
    }
}
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
figure scan_top_ring_flops [llength $ring_flops]
figure scan_top_core_flops [llength $core_flops]

# Chain 16 holds core flops only. Chain 17 holds the ring flops and then
# the upper core flops, so that both chains are the same length.
set core_flops [lsort -integer -index 2 $core_flops]
set lower [expr {$total / 2}]
if {$lower > [llength $core_flops] || [llength $ring_flops] > $total - $lower} {
    error "scan: [llength $ring_flops] ring flops do not fit one of two equal chains"
}
set chain_16 [lrange $core_flops 0 [expr {$lower - 1}]]
set chain_17_core [lrange $core_flops $lower end]

# Order flops east along the strip in windows of 20 um, snaking up and
# down inside each window
proc snake {members} {
    set window [expr {int(20.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set keyed [lmap item $members {
        lassign $item inst x y
        set column [expr {$x / $window}]
        list $inst $column [expr {$column % 2 ? -$y : $y}]
    }]
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    return [lmap item $ordered { lindex $item 0 }]
}

# A chain part ends on a flop with a synchronous reset, so that scan_out
# is known once the cluster has been reset (synthesis names such registers
# $_SDFF_ or $_SDFFE_), and never on a synchronizer's first stage, which
# may take a value that is not settled
proc settled_end {ordered} {
    set last [llength $ordered]
    while {[incr last -1] >= 0} {
        set name [[lindex $ordered $last] getName]
        if {[regexp {\$_SDFFE?_} $name] && ![string match *stage1* $name]} break
    }
    if {$last < 0} { error "scan: a chain part holds no flop with a reset" }
    return [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
}

# Join each flop's QN to the next SI, starting from a net
proc link {start flops} {
    set previous $start
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "scan_net_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# Remove a net that nothing reads any more, with the buffers and tie
# cells that drove it
proc prune {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} return
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { prune $input }
}

# Take scan_out off the constant that the RTL gives it, and drive it from
# the chain's last net through a buffer, so that the last flop's
# functional net keeps its own load. The old net goes, because a net of
# the port's name beside the port gives the written netlist two drivers.
proc finish_chain {chain last near} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "scan: no scan_out\[$chain\]" }
    set old_out [$port getNet]
    if {$old_out ne "NULL"} {
        $port disconnect
        prune $old_out
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $last
    [$buffer findITerm Y] connect $out_net
    lassign [$near getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Drive each chain from its scan_in port through a buffer of its own,
# placed at the port, since the ports were buffered before the chains
# existed and no port may meet a flop directly
proc start_chain {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan: no scan_in\[$chain\]" }
    set in_net [odb::dbNet_create $block "scan_in_net_$chain"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $in_net
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $in_net
}

# Chain 16
set ordered [settled_end [snake $chain_16]]
set last [link [start_chain $top_first_chain] $ordered]
finish_chain $top_first_chain $last [lindex $ordered end]
figure scan_chain_${top_first_chain}_flops [llength $ordered]

# Chain 17: ring flops, a lockup latch, then core flops. scan_clk reaches
# the two clock muxes over separate wires, so the latch holds the last
# ring flop's value through the high phase of its clock.
set chain [expr {$top_first_chain + 1}]
set ring_part [settled_end [snake $ring_flops]]
set core_part [settled_end [snake $chain_17_core]]
set last [link [start_chain $chain] $ring_part]
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
[$lockup findITerm D] connect $last
[$lockup findITerm CLK] connect [[[lindex $ring_part end] findITerm CLK] getNet]
set latched [odb::dbNet_create $block "scan_lockup_net_$chain"]
[$lockup findITerm Q] connect $latched
lassign [[lindex $ring_part end] getLocation] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED
set last [link $latched $core_part]
finish_chain $chain $last [lindex $core_part end]
figure scan_chain_${chain}_flops [expr {[llength $ring_part] + [llength $core_part]}]

global_connect
