# Channel abstract, timing view and parasitics of one corner

source flow/common/stage.tcl
source flow/channel/settings.tcl

set out [env_setting OUT_DIR]
set corner [env_setting VIEW_CORNER]
file mkdir $out

# Load one corner a session, so that each view keeps its own clock-to-output
read_views $corner
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
set_propagated_clock [all_clocks]

# Read the routed wires, extracted with the via cuts' resistance. The kit
# has one set of extraction rules, so every corner's file is the same.
file copy -force [env_setting WIRES_SPEF] $out/tdma_channel_$corner.spef
read_spef $out/tdma_channel_$corner.spef

write_timing_model -library_name tdma_channel_$corner $out/tdma_channel_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/tdma_channel.lef
}
figure view_$corner [file size $out/tdma_channel_$corner.lib]
figure spef_$corner [file size $out/tdma_channel_$corner.spef]

# Write the netlists and the scan chain order once
if {$corner eq "slow"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/tdma_channel.v
    write_verilog -include_pwr_gnd $out/tdma_channel_pg.v

    # Follow each chain from scan_in to scan_out, searching from each net
    # through buffers and inverters for the next SI pin, since a QN also
    # feeds the logic, and count the inversions on the way
    proc next_stage {net chain} {
        set queue [list [list $net 0]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net inverted
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst] $inverted] }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list port $bterm $inverted] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {![regexp {^(BUF|HB|INV)} $master]} continue
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]] }
            }
        }
        return {}
    }
    set block [ord::get_db_block]
    set handle [open $out/tdma_channel_scan.chains w]
    puts $handle "# chain position flop inverted"
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set inverted 0
        set position 0
        while 1 {
            lassign [next_stage $net $chain] kind object hop
            if {$kind eq ""} { error "views: chain $chain ends at [$net getName]" }
            set inverted [expr {$inverted ^ $hop}]
            if {$kind eq "port"} break
            puts $handle "$chain $position [$object getName] $inverted"
            incr position
            set inverted [expr {!$inverted}]
            set net [[$object findITerm QN] getNet]
        }
        figure scan_chain_${chain}_flops $position
        figure scan_chain_${chain}_out_inverted $inverted
    }
    close $handle
}
