# Cluster shift clock branches

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/cluster/settings.tcl
source flow/cluster/common.tcl

set out [env_setting OUT_DIR]
file mkdir $out
set corners {slow fast}

# Read the clocked strip in shift mode
read_cluster_corners $corners
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SHIFT_SDC_FILES]
aim_at_signoff
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(PNR_DONT_USE)
estimate_parasitics -placement
report_tree unbalanced scan_clk $out
report_corners $out unbalanced $corners

# Balance the two branches of scan_clk. It enters at the west edge beside
# the ring clock mux and runs 545 um to the core clock mux, so in shift
# mode the ring tree clocked 700 ps ahead of the core tree, and paths
# between the two missed hold by up to 0.92 ns. A tree on the scan_clk
# net alone delays the ring mux's branch to meet the core tree, and
# leaves both functional trees as they are.
set block [ord::get_db_block]
set scan_net [[[$block findInst u_ring_clock_mux.u_mux] findITerm B1] getNet]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
clock_tree_synthesis -clk_nets [list [$scan_net getName]] -root_buf $clock_root_buffer -buf_list $clock_buffers

# Keep the new branch cells from later repair, which times the functional
# mode alone and sees them drive nothing that it checks
set branch 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr branch
}
figure shift_branch_cells $branch
global_connect
detailed_placement
estimate_parasitics -placement
report_tree balanced scan_clk $out

# Repair hold on the shift paths alone: the chains' SI pins, the lockup
# latch, the channels' scan inputs and scan_out. Functional D inputs carry
# nothing while scan_en is 1, and hold buffers on them would cost the
# functional mode its setup, so this session leaves them out.
set idle {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend idle [get_pins [$inst getName]/D]
    } elseif {$master eq "tdma_channel"} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && ![string match scan_* $pin] && $pin ni {clk test_mode}} {
                lappend idle [get_pins [$inst getName]/$pin]
            }
        }
    }
}
set_false_path -hold -to $idle
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners $out shift $corners

write_db $out/shift.odb
write_def $out/shift.def
finish_checks
