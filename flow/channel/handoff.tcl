# Channel hand-off views of one corner and mode

source flow/common/stage.tcl
source flow/channel/settings.tcl
source flow/channel/common.tcl
source flow/common/scan_view.tcl

set out [env_setting OUT_DIR]
set corner [env_setting VIEW_CORNER]
set mode [env_setting VIEW_MODE]
file mkdir $out

# Load one corner alone, so that the view keeps its own clock-to-output
read_views $corner
read_db [env_setting IN_DB]
set ::clock_tree_built 1
read_constraints [env_setting SDC_FILES]
aim_at_signoff
set_propagated_clock [all_clocks]
read_spef [env_setting SPEF_FILE]

# Write the timing model
set name tdma_channel_${mode}_$corner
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

# Trace the chains once, with the shift settings
if {$mode eq "shift" && $corner eq "slow"} {
    set clock [lindex [all_clocks] 0]
    set settings [list clock "[get_full_name $clock] at [get_full_name [get_property $clock sources]], period [format %g [get_property $clock period]] ps"]
    foreach setting $held { lappend settings {*}[split $setting =] }
    set flops [write_scan_view tdma_channel $out/tdma_channel_scan.def $out/tdma_channel_scan.rpt $settings {}]
    set scan_flops 0
    set spare_flops 0
    foreach inst [[ord::get_db_block] getInsts] {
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
    check scan_flops_traced [expr {$flops == $scan_flops}] "$flops of $scan_flops scan flops on the chains, $spare_flops unused spare flops tied off"
}
finish_checks
