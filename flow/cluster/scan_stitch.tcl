# Top scan chains by location

# The top's own scan flops, with their places from the first global
# placement, split at the median height into two chains of equal length.
# The channels' chains pass through the channels themselves.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
if {[llength $flops] < 2} { error "scan: the top has [llength $flops] scan flops" }
set flops [lsort -integer -index 2 $flops]
set half [expr {[llength $flops] / 2}]
set south [lrange $flops 0 [expr {$half - 1}]]
set north [lrange $flops $half end]

# A synchronizer's first stage may take a value that is not settled, so a
# chain must not end there
proc first_stage {inst} {
    return [string match *sync*stage1* [$inst getName]]
}

# Chain 16 takes the lower half and chain 17 the upper half. Each runs
# east along its half in windows of 20 um, snaking up and down inside
# each window, and its last flop drives the scan output at the west edge.
set window [expr {int(20.0 * $dbu)}]
foreach {chain members} [list $top_first_chain $south [expr {$top_first_chain + 1}] $north] {
    set keyed [lmap item $members {
        lassign $item inst x y
        set column [expr {$x / $window}]
        list $inst $column [expr {$column % 2 ? -$y : $y}]
    }]
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lmap item $ordered { lindex $item 0 }]

    while {[first_stage [lindex $ordered end]]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set scan_in [$block findNet "scan_in\[$chain\]"]
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out_port eq "NULL"} { error "scan: no scan ports for chain $chain" }
    set previous $scan_in
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_${chain}_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Take scan_out off the tie cell that the RTL gives it
    set old_out [$scan_out_port getNet]
    if {$old_out ne "NULL"} {
        $scan_out_port disconnect
        if {![llength [$old_out getBTerms]]} {
            foreach iterm [$old_out getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            if {![llength [$old_out getITerms]]} { odb::dbNet_destroy $old_out }
        }
    }

    # Drive scan_out through a buffer, so that the last flop's functional
    # net keeps its own load
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $scan_out_port connect $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $ordered end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    figure scan_chain_${chain}_flops [llength $ordered]
}

global_connect
