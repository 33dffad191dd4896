# Cluster hand-off views of one corner and mode

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl
source flow/cluster/common.tcl
source flow/common/scan_view.tcl

set out [env_setting OUT_DIR]
set corner [env_setting VIEW_CORNER]
set mode [env_setting VIEW_MODE]
file mkdir $out

# Load one corner alone, the channel's own view of it included
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [list [env_setting CHANNEL_LEF]]] { read_lef $lef }
switch $corner {
    slow { set libs $::env(SLOW_LIBS) }
    typical { set libs $::env(TYPICAL_LIBS) }
    fast { set libs $::env(FAST_LIBS) }
}
foreach lib [concat $libs $::env(MACRO_LIBS) [list [env_setting CHANNEL_LIB]]] { read_liberty $lib }
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
aim_at_signoff
set_propagated_clock [all_clocks]
read_spef [env_setting SPEF_FILE]

# Write the timing model
set name tdma_cluster_${mode}_$corner
write_timing_model -library_name $name $out/$name.lib
figure view_${mode}_$corner [file size $out/$name.lib]

# Record the inputs that the mode holds
set held {}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} { lappend held [get_full_name $port]=$value }
}
set handle [open $out/$name.case w]
puts $handle [join $held ,]
close $handle
set block [ord::get_db_block]

# Trace the chains once, with the shift settings and the channel's chains
if {$mode eq "shift" && $corner eq "slow"} {
    set channels {}
    set handle [open [env_setting CHANNEL_SCAN]]
    foreach line [split [read $handle] \n] {
        if {[regexp {^([0-9]+) (scan_in\[[0-9]+\]) \S+ ([0-9]+) \S+ ([01])$} $line -> chain pin length inverted]} {
            dict set channels "tdma_channel $pin" [list $length $inverted]
        }
    }
    close $handle
    set clock [lindex [all_clocks] 0]
    set settings [list clock "[get_full_name $clock] at [get_full_name [get_property $clock sources]], period [format %g [get_property $clock period]] ps"]
    foreach setting $held { lappend settings {*}[split $setting =] }
    set flops [write_scan_view tdma_cluster $out/tdma_cluster_scan.def $out/tdma_cluster_scan.rpt $settings $channels]
    set scan_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue

        # Count unused spare flops apart, since their scan enable stays on
        # their group's tie-low net until a metal fix takes them
        set enable [[$inst findITerm SE] getNet]
        if {$enable ne "NULL" && [string match spare_g*_lo [$enable getName]]} {
            incr spare_flops
            continue
        }
        incr scan_flops
    }
    figure scan_spare_flops_tied $spare_flops
    check scan_flops_traced [expr {$flops == $scan_flops}] "$flops of the top's $scan_flops scan flops on the chains, $spare_flops unused spare flops tied off"
}

# Write the abstract once
# The bumps land on the M9 straps, so each supply pin is made of its
# rail's M9 straps in place of the shapes that the floorplan gave it. The
# database is not saved.
if {$mode eq "func" && $corner eq "slow"} {
    foreach rail {VDD VSS} {
        set bterm [$block findBTerm $rail]
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set straps 0
        foreach wire [[$block findNet $rail] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr straps
            }
        }
        figure ${rail}_m9_pins $straps
        check ${rail}_pins [expr {$straps > 0}] "$straps M9 straps"
    }
    write_abstract_lef -bloat_occupied_layers $out/tdma_cluster.lef
}
finish_checks
