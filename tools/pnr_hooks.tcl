# Router steps beyond OpenROAD's commands

# Bound the tree's skew, which the tree builder would otherwise spend on
# the data paths
proc clock_tree_bound {} {
    return [list -max_skew $::clock_max_skew]
}

# Even out the routed tree and repair setup and hold on extracted wires,
# routing and extracting again after each round
proc repair_routed_wires {rules} {
    repair_clock_tree -max_skew $::clock_max_skew -judge_by skew -extract_args [list -ext_model_file $rules]
    repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# Count the router's markers on the wires as they stand
proc route_markers {report} {
    detailed_route -check_only -output_drc $report
    return [count_markers $report]
}

# Count opens, dead ends and rings in the signal wiring
proc wiring_faults {} {
    return [check_wiring]
}

# Time and repair by the cells' tables on the wires alone, as sign-off
# reads the layout. The router otherwise adds its own allowance for
# coupling between wires, and at the cluster's global route it put 12,425
# buffers on nets into and over the channels for it.
proc aim_at_signoff {} {
    set_signoff_aim -plain
}

# Even out a tree that was balanced on estimated clock wires, on the
# wires that global routing gave it
proc even_out_tree {} {
    repair_clock_tree -max_skew $::clock_max_skew -judge_by skew
}

# Repair setup and hold on extracted wires in every scene that is loaded,
# routing and extracting again after each round, with the tree as it is.
# With limits 0 the rounds leave slew and load alone, whose own repair
# also sharpens edges against the router's allowance for coupling.
proc repair_routed_paths {rules {limits 1}} {
    set skip [expr {$limits ? {} : {-skip_design}}]
    repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $rules] {*}$skip
}

# Repair hold with every cell left in its place, so that the clock trees
# keep their balance
proc repair_hold_in_place {} {
    repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves
}

# Hold nets to a range of routing layers through every later route and
# repair
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers {*}$nets
}
