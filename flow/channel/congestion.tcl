# Channel congestion after placement

source flow/common/stage.tcl
source flow/channel/settings.tcl

set out [env_setting OUT_DIR]
file mkdir $out

read_views slow
read_db [env_setting IN_DB]

# Route globally on the channel's own layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 $routing_adjustment
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# Count the overflow markers of the congestion report
set overflow 0
if {[file exists $out/congestion.rpt]} {
    set handle [open $out/congestion.rpt]
    set overflow [llength [lsearch -all -regexp [split [read $handle] "\n"] {\S}]]
    close $handle
}
figure global_route_overflow_markers $overflow
