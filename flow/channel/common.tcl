# Channel stage procedures

# Read technology, cells and macros, with each corner's Liberty on its own
# corner so that hold is repaired at the fast one too
proc read_views_corners {corners} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    define_corners {*}$corners
    foreach corner $corners {
        switch $corner {
            slow { set libs $::env(SLOW_LIBS) }
            typical { set libs $::env(TYPICAL_LIBS) }
            fast { set libs $::env(FAST_LIBS) }
            default { error "stage: no corner $corner" }
        }
        foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
    }
}

# Free test_mode and scan_en with a north-edge budget, as in placement, so
# that the scan enable tree and the shift paths are timed and repaired
proc free_test_inputs {} {
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 200 [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
}

# Print setup and hold slack at each corner
proc report_corners {out stage corners} {
    foreach corner $corners {
        report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
            -fields {fanout cap slew} -digits 3 > $out/setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
            -digits 3 > $out/hold_$corner.rpt
    }
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    figure ${stage}_setup_worst_slack_ps [format %.1f [sta::time_sta_ui $wns]]
    figure ${stage}_setup_tns_ps [format %.1f [sta::time_sta_ui $tns]]
    figure ${stage}_hold_worst_slack_ps [format %.1f [sta::time_sta_ui $hold]]
}

# Print the spread and mean of the clock's arrival at the registers, and
# the SRAMs' arrival against that mean
proc report_tree {stage clock} {
    set block [ord::get_db_block]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times {}
        set macros {}
        dict for {pin time} $pins {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {[[$inst getMaster] isBlock]} {
                lappend macros $time
            } else {
                lappend times $time
            }
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        figure ${stage}_${corner}_clock_skew_ps [format %.1f [expr {$high - $low}]]
        figure ${stage}_${corner}_clock_latency_ps [format %.1f $mean]
        foreach time $macros {
            figure ${stage}_${corner}_sram_clock_offset_ps [format %+.1f [expr {$time - $mean}]]
        }
    }
}

# Route globally on the channel's layers, with the adjustment of each
proc route_globally {report} {
    global signal_layers clock_layers layer_adjustments
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $report -allow_congestion -verbose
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

# Read the router's own steps
source [env_setting PNR_HOOKS]
