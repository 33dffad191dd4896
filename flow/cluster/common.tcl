# Cluster stage procedures

# Read technology, cells, macros and the channel, each corner's Liberty
# on its own corner, the channel's own view of that corner included
proc read_cluster_corners {corners} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_lef [env_setting CHANNEL_LEF]
    define_corners {*}$corners
    foreach corner $corners {
        switch $corner {
            slow { set libs $::env(SLOW_LIBS) }
            typical { set libs $::env(TYPICAL_LIBS) }
            fast { set libs $::env(FAST_LIBS) }
            default { error "stage: no corner $corner" }
        }
        set channel_lib [file join [env_setting CHANNEL_VIEWS] tdma_channel_$corner.lib]
        foreach lib [concat $libs $::env(MACRO_LIBS) [list $channel_lib]] { read_liberty -corner $corner $lib }
    }
}

# Read the strip in both modes, each at the slow and the fast corner, as
# sign-off times it, so that repair sees hold in shift mode and setup in
# functional mode together
proc read_cluster_modes {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_lef [env_setting CHANNEL_LEF]
    set views [env_setting CHANNEL_VIEWS]
    set slow [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $views/tdma_channel_slow.lib]
    set fast [concat $::env(FAST_LIBS) $views/tdma_channel_fast.lib]
    foreach lib [concat $slow $fast] { read_liberty $lib }
    lappend fast {*}$::env(MACRO_LIBS)
    read_db [env_setting IN_DB]
    set ::clock_tree_built 1
    foreach {mode files} [list func [env_setting SDC_FILES] shift [env_setting SHIFT_SDC_FILES]] {
        foreach file $files {
            set before $::unmatched
            read_sdc -mode $mode $file
            if {$::unmatched != $before} { error "stage: $file names objects that do not exist" }
        }
    }
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        lassign [split $scene _] mode corner
        define_scene $scene -mode $mode -liberty [set $corner]
    }
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
    return {func_slow func_fast shift_slow shift_fast}
}

# Read the constraints again once the wires are known. Each port budget
# counts from the register nearest the clock's mean arrival, which the
# constraints pick as they are read, and read before the wires they picked
# a register tens of ps off the one that sign-off picks on the layout.
proc follow_tree_references {{modes {}}} {
    if {![llength $modes]} {
        read_constraints [env_setting SDC_FILES]
        set_propagated_clock [all_clocks]
        free_test_inputs
        return
    }
    foreach {mode files} [list func [env_setting SDC_FILES] shift [env_setting SHIFT_SDC_FILES]] {
        set_mode $mode
        foreach file $files { read_sdc -mode $mode $file }
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Time test_mode and scan_en as west-edge inputs rather than hold them, so
# that both get buffer trees and the shift paths are repaired for hold.
# Both switch only while the chains shift on scan_clk at 100 MHz, which
# the shift-mode constraints time, so a core cycle is not asked of their
# 1,100 um across the strip. Once test_mode is free, scan_clk and
# test_mode itself would reach the core tree as data through the clock
# muxes, so only the functional clock's arc of each mux is kept.
proc free_test_inputs {} {
    global test_input_budget
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max $test_input_budget [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
    set_false_path -setup -from [get_ports {test_mode scan_en}]
    set_disable_timing [get_pins {u_core_clock_mux.u_mux/A2 u_core_clock_mux.u_mux/B1 u_core_clock_mux.u_mux/B2
        u_ring_clock_mux.u_mux/A2 u_ring_clock_mux.u_mux/B1 u_ring_clock_mux.u_mux/B2}]
}

# Print setup and hold slack at each corner
proc report_corners {out stage corners} {
    foreach corner $corners {
        report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
            -fields {fanout cap slew} -digits 3 > $out/setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
            -digits 3 > $out/hold_$corner.rpt
    }
    figure ${stage}_setup_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    figure ${stage}_setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    figure ${stage}_hold_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Print the clock's spread at the top's registers, and over both levels,
# where a channel's flops are reached at its clk pin's arrival plus its
# own tree, which the channel's view gives at each corner
proc report_tree {stage clock out} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        figure ${stage}_${corner}_top_skew_ps [format %.1f [expr {$high - $low}]]
        figure ${stage}_${corner}_top_latency_ps [format "%.1f-%.1f" $low $high]
        set report $out/latency_${stage}_$corner.rpt
        report_clock_latency -clock $clock -corner $corner -include_internal_latency -digits 1 > $report
        set handle [open $report]
        set text [read $handle]
        close $handle
        if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> early late]} {
            error "stage: no latency in $report"
        }
        figure ${stage}_${corner}_both_levels_latency_ps "$early-$late"
        figure ${stage}_${corner}_both_levels_skew_ps [format %.1f [expr {$late - $early}]]
    }
}

# Stop where a pin breaks its slew, load or fanout limit
proc check_types_met {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set handle [open $report]
    set violations [regexp -all {VIOLATED} [read $handle]]
    close $handle
    figure electrical_violations $violations
    return $violations
}

# Name the flops of the ring tree
proc tree_flops {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set flops "[$inst getName]/CLK" 1
            }
        }
    }
    return $flops
}
# Give the mean shift-mode arrival of the core tree's flops less the ring tree's,
# at SS and at FF
proc tree_offsets {ring_flops} {
    set offsets {}
    foreach scene {shift_slow shift_fast} {
        set ring 0.0
        set ring_count 0
        set core 0.0
        set core_count 0
        dict for {pin time} [dict get [::clock_arrival::sinks scan_clk] $scene] {
            if {[dict exists $ring_flops [get_full_name $pin]]} {
                set ring [expr {$ring + $time}]
                incr ring_count
            } else {
                set core [expr {$core + $time}]
                incr core_count
            }
        }
        lappend offsets [expr {$core / $core_count - $ring / $ring_count}]
    }
    return $offsets
}

# Open an edit of the routed strip: fill out, incremental global route on
proc begin_routed_edit {} {
    remove_fillers
    global_route -start_incremental
}

# Close an edit: legalize the new cells, route what changed, fill again
# and extract
proc end_routed_edit {out name} {
    global droute_iterations decap_cells filler_cells
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out/${name}_markers.rpt -droute_end_iter $droute_iterations \
        -bottom_routing_layer M2 -top_routing_layer M7
    filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
    global_connect
    extract_wires $out/$name.spef
}

# Hold the scan clock's chain to the core clock mux to its layers
proc keep_scan_clock_layers {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match scan_clk_*repeat_net_* [$net getName]]} { lappend nets [get_nets [$net getName]] }
    }
    if {[llength $nets]} { keep_net_layers $nets $::scan_clock_layers }
}

# Count the markers of a router report
proc count_markers {report} {
    set markers 0
    if {[file exists $report]} {
        set handle [open $report]
        set markers [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
    return $markers
}

# Extract the routed wires and hand them to the timer
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Block M2 to M6 over every channel for the global router, which otherwise
# routes the top's wires straight across the channels as if the abstract's
# obstructions were not there
proc block_channels {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tdma_channel"} continue
        set box [$inst getBBox]
        foreach layer {M2 M3 M4 M5 M6} {
            odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Read the router's own steps
source [env_setting PNR_HOOKS]
