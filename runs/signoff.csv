name,figure,value
channel,bench_cycles,13358
channel,bench_issue_cycles_per_line,4
channel,bench_port0_beat_pct,100
channel,bench_port1_beat_pct,100
channel,bench_steady_end_ns,12399
channel,bench_steady_start_ns,1635.6
channel,cell_area_um2,5435.83
channel,core_area_um2,13386
channel,die_area_um2,16647.1
channel,excepted_endpoints,0
channel,exceptions,4
channel,hold_slack_ns,0.011099
channel,period_ns,1.111
channel,power_mw,22.9883
channel,setup_slack_ns,0.112252
channel,synth_cells,24389
channel,timed_endpoints,40698
channel,wire_length_um,213946
channel_1ghz,bench_cycles,13356
channel_1ghz,bench_issue_cycles_per_line,4
channel_1ghz,bench_port0_beat_pct,100
channel_1ghz,bench_port1_beat_pct,100
channel_1ghz,bench_steady_end_ns,11158.2
channel_1ghz,bench_steady_start_ns,1491.2
channel_1ghz,cell_area_um2,5435.83
channel_1ghz,core_area_um2,13386
channel_1ghz,die_area_um2,16647.1
channel_1ghz,excepted_endpoints,0
channel_1ghz,exceptions,4
channel_1ghz,hold_slack_ns,0.011099
channel_1ghz,period_ns,1
channel_1ghz,power_mw,25.4989
channel_1ghz,setup_slack_ns,0.022049
channel_1ghz,synth_cells,24389
channel_1ghz,timed_endpoints,40698
channel_1ghz,wire_length_um,213946
channel_eco1,bench_cycles,13358
channel_eco1,bench_issue_cycles_per_line,4
channel_eco1,bench_port0_beat_pct,100
channel_eco1,bench_port1_beat_pct,100
channel_eco1,bench_steady_end_ns,12399
channel_eco1,bench_steady_start_ns,1635.6
channel_eco1,cell_area_um2,5413.03
channel_eco1,core_area_um2,13386
channel_eco1,die_area_um2,16647.1
channel_eco1,excepted_endpoints,0
channel_eco1,exceptions,4
channel_eco1,hold_slack_ns,0.009658
channel_eco1,period_ns,1.111
channel_eco1,power_mw,23.0361
channel_eco1,setup_slack_ns,0.088998
channel_eco1,synth_cells,24352
channel_eco1,timed_endpoints,40698
channel_eco1,wire_length_um,219660
channel_eco2,bench_cycles,13358
channel_eco2,bench_issue_cycles_per_line,4
channel_eco2,bench_port0_beat_pct,100
channel_eco2,bench_port1_beat_pct,100
channel_eco2,bench_steady_end_ns,12399
channel_eco2,bench_steady_start_ns,1635.6
channel_eco2,cell_area_um2,5441.9
channel_eco2,core_area_um2,13386
channel_eco2,die_area_um2,16647.1
channel_eco2,excepted_endpoints,0
channel_eco2,exceptions,4
channel_eco2,hold_slack_ns,0.009658
channel_eco2,period_ns,1.111
channel_eco2,power_mw,23.0362
channel_eco2,setup_slack_ns,0.088998
channel_eco2,synth_cells,24291
channel_eco2,timed_endpoints,40698
channel_eco2,wire_length_um,219816
channel_spares,bench_cycles,13358
channel_spares,bench_issue_cycles_per_line,4
channel_spares,bench_port0_beat_pct,100
channel_spares,bench_port1_beat_pct,100
channel_spares,bench_steady_end_ns,12399
channel_spares,bench_steady_start_ns,1635.6
channel_spares,cell_area_um2,5441.9
channel_spares,core_area_um2,13386
channel_spares,die_area_um2,16647.1
channel_spares,excepted_endpoints,0
channel_spares,exceptions,4
channel_spares,hold_slack_ns,0.009658
channel_spares,period_ns,1.111
channel_spares,power_mw,23.0362
channel_spares,setup_slack_ns,0.088998
channel_spares,synth_cells,24352
channel_spares,timed_endpoints,40698
channel_spares,wire_length_um,219799
cluster,bench_cycles,13358
cluster,bench_issue_cycles_per_line,4
cluster,bench_port0_beat_pct,100
cluster,bench_port1_beat_pct,100
cluster,bench_steady_end_ns,12399
cluster,bench_steady_start_ns,1635.6
cluster,cell_area_um2,4395.48
cluster,core_area_um2,173427
cluster,die_area_um2,173693
cluster,excepted_endpoints,1674
cluster,exceptions,16
cluster,hold_slack_ns,0.010237
cluster,max_delays_ns,8.333
cluster,period_ns,1.111
cluster,power_mw,199.87
cluster,setup_slack_ns,0.072521
cluster,synth_cells,14946
cluster,timed_endpoints,32306
cluster,wire_length_um,782630
cluster_1ghz,bench_cycles,13356
cluster_1ghz,bench_issue_cycles_per_line,4
cluster_1ghz,bench_port0_beat_pct,100
cluster_1ghz,bench_port1_beat_pct,100
cluster_1ghz,bench_steady_end_ns,11158.2
cluster_1ghz,bench_steady_start_ns,1491.2
cluster_1ghz,cell_area_um2,4395.48
cluster_1ghz,core_area_um2,173427
cluster_1ghz,die_area_um2,173693
cluster_1ghz,excepted_endpoints,1674
cluster_1ghz,exceptions,16
cluster_1ghz,hold_slack_ns,0.010237
cluster_1ghz,max_delays_ns,8
cluster_1ghz,period_ns,1
cluster_1ghz,power_mw,221.683
cluster_1ghz,setup_slack_ns,0.016674
cluster_1ghz,synth_cells,14946
cluster_1ghz,timed_endpoints,32306
cluster_1ghz,wire_length_um,782630
cluster_eco1,bench_cycles,13358
cluster_eco1,bench_issue_cycles_per_line,4
cluster_eco1,bench_port0_beat_pct,100
cluster_eco1,bench_port1_beat_pct,100
cluster_eco1,bench_steady_end_ns,12399
cluster_eco1,bench_steady_start_ns,1635.6
cluster_eco1,cell_area_um2,4197.86
cluster_eco1,core_area_um2,173427
cluster_eco1,die_area_um2,173693
cluster_eco1,excepted_endpoints,1768
cluster_eco1,exceptions,16
cluster_eco1,hold_slack_ns,0.013014
cluster_eco1,max_delays_ns,8.333
cluster_eco1,period_ns,1.111
cluster_eco1,power_mw,199.757
cluster_eco1,setup_slack_ns,0.021288
cluster_eco1,synth_cells,14843
cluster_eco1,timed_endpoints,32150
cluster_eco1,wire_length_um,769194
cluster_eco2,bench_cycles,13358
cluster_eco2,bench_issue_cycles_per_line,4
cluster_eco2,bench_port0_beat_pct,100
cluster_eco2,bench_port1_beat_pct,100
cluster_eco2,bench_steady_end_ns,12399
cluster_eco2,bench_steady_start_ns,1635.6
cluster_eco2,cell_area_um2,4266.04
cluster_eco2,core_area_um2,173427
cluster_eco2,die_area_um2,173693
cluster_eco2,excepted_endpoints,1768
cluster_eco2,exceptions,16
cluster_eco2,hold_slack_ns,0.013014
cluster_eco2,max_delays_ns,8.333
cluster_eco2,period_ns,1.111
cluster_eco2,power_mw,199.76
cluster_eco2,setup_slack_ns,0.021263
cluster_eco2,synth_cells,14834
cluster_eco2,timed_endpoints,32150
cluster_eco2,wire_length_um,769677
cluster_spares,bench_cycles,13358
cluster_spares,bench_issue_cycles_per_line,4
cluster_spares,bench_port0_beat_pct,100
cluster_spares,bench_port1_beat_pct,100
cluster_spares,bench_steady_end_ns,12399
cluster_spares,bench_steady_start_ns,1635.6
cluster_spares,cell_area_um2,4266.04
cluster_spares,core_area_um2,173427
cluster_spares,die_area_um2,173693
cluster_spares,excepted_endpoints,1768
cluster_spares,exceptions,16
cluster_spares,hold_slack_ns,0.013014
cluster_spares,max_delays_ns,8.333
cluster_spares,period_ns,1.111
cluster_spares,power_mw,199.759
cluster_spares,setup_slack_ns,0.021287
cluster_spares,synth_cells,14843
cluster_spares,timed_endpoints,32150
cluster_spares,wire_length_um,769518
