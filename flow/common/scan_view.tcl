# Scan chain view

# Find the next element of a chain from a net, through buffers and
# inverters: a scan flop, a lockup latch, a block's chain or the chain's
# scan_out port. Returns kind, object, pin in, pin out, inversion.
proc scan_next {net chain} {
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list port $bterm "" "" $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                set out [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
                return [list flop $inst SI $out $inverted]
            }
            if {[regexp {^DLL} [$master getName]] && $pin eq "D"} {
                return [list lockup $inst D Q $inverted]
            }
            if {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
                return [list block $inst $pin "scan_out\[$bit\]" $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue [list $output [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]] }
        }
    }
    return {}
}

# Trace every chain from scan_in to scan_out. blocks gives the length and
# inversion of each block's chain by master and scan_in pin. Writes the
# chains as a scan DEF and a summary with the shift settings, and returns
# the number of the level's own flops on the chains.
proc write_scan_view {top def_file summary_file settings blocks} {
    set block [ord::get_db_block]
    set chains {}
    set flops 0
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set elements {}
        set length 0
        set lockups {}
        set inverted 0
        while 1 {
            lassign [scan_next $net $chain] kind object in out hop
            if {$kind eq ""} { error "scan view: chain $chain ends at [$net getName]" }
            set inverted [expr {$inverted ^ $hop}]
            if {$kind eq "port"} break
            set bits 1
            switch $kind {
                lockup {
                    set bits 0
                    lappend lockups [$object getName]
                }
                block {
                    set key "[[$object getMaster] getName] $in"
                    if {![dict exists $blocks $key]} { error "scan view: no chain of $key" }
                    lassign [dict get $blocks $key] bits flip
                    set inverted [expr {$inverted ^ $flip}]
                }
            }
            lappend elements [list [$object getName] $in $out $bits]
            incr length $bits
            if {$kind eq "flop"} { incr flops }
            if {$kind eq "flop" && $out eq "QN"} { set inverted [expr {!$inverted}] }
            set net [[$object findITerm $out] getNet]
            if {$net eq "NULL"} { error "scan view: [$object getName] $out is not connected" }
        }
        lappend chains [list $chain $elements $length $lockups $inverted]
        figure scan_chain_${chain}_length $length
    }

    # Scan DEF
    set handle [open $def_file w]
    puts $handle "# Scan chains of $top, traced from its final database"
    puts $handle "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $top ;\n"
    puts $handle "SCANCHAINS [llength $chains] ;"
    foreach entry $chains {
        lassign $entry chain elements
        puts $handle "  - chain$chain"
        puts $handle "    + START PIN scan_in\[$chain\]"
        set first 1
        foreach element $elements {
            lassign $element name in out bits
            set text "$name ( IN $in ) ( OUT $out )"
            if {$bits != 1} { append text " ( BITS $bits )" }
            puts $handle [expr {$first ? "    + ORDERED $text" : "      $text"}]
            set first 0
        }
        puts $handle "    + STOP PIN scan_out\[$chain\] ;"
    }
    puts $handle "END SCANCHAINS\n\nEND DESIGN"
    close $handle

    # Summary
    set handle [open $summary_file w]
    puts $handle "# Scan chains of $top, traced from its final database"
    puts $handle "# Shift settings"
    foreach {name value} $settings { puts $handle "$name $value" }
    puts $handle "# chain scan_in scan_out length lockup_latches scan_out_inverted"
    foreach entry $chains {
        lassign $entry chain elements length lockups inverted
        puts $handle [format "%d scan_in\[%d\] scan_out\[%d\] %d %s %d" $chain $chain $chain $length \
            [expr {[llength $lockups] ? [join $lockups ,] : "none"}] $inverted]
    }
    close $handle
    return $flops
}
