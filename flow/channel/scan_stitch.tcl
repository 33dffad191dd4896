# Scan chains by location

# Collect the scan flops with their places from the first placement. The
# spare flops stay off the chains, tied to their groups.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} { error "scan: only $count scan flops" }

# Cut the channel into vertical strips, one chain a strip, and snake each
# strip row by row so that every hop is short
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {($count + $scan_chains - 1) / $scan_chains}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {int(5.4 * $dbu)}]

# A chain ends on a flop with a synchronous reset, so that scan_out is
# known once the channel has been reset. Synthesis names such registers
# $_SDFF_ or, where the reset wins over the enable, $_SDFFE_. A
# synchronizer's first stage may take a value that is not settled, so a
# chain never ends there.
proc ends_chain {inst} {
    set name [$inst getName]
    return [expr {[regexp {\$_SDFFE?_} $name] && ![string match *stage1* $name]}]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Order by band of rows, alternating direction
    set keyed [lmap item $members {
        lassign $item inst x y
        set row [expr {$y / $band}]
        list $inst [expr {$row % 2 ? -$x : $x}] $row
    }]
    set ordered [lsort -integer -index 1 $keyed]
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lmap item $ordered { lindex $item 0 }]

    # Move the reset flop nearest the end of the chain to its end
    set last [llength $ordered]
    while {[incr last -1] >= 0 && ![ends_chain [lindex $ordered $last]]} {}
    if {$last < 0} { error "scan: chain $chain holds no flop with a reset" }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set scan_in [$block findNet "scan_in\[$chain\]"]
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out_port eq "NULL"} { error "scan: no scan ports for chain $chain" }
    set previous $scan_in
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_${chain}_[llength $ordered]_[$inst getId]"]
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
            odb::dbNet_destroy $old_out
        }
    }

    # Drive scan_out from the last flop through a buffer, so that the
    # functional net of that flop keeps its own load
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
