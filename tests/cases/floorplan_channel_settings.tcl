# Channel settings for the floorplan check
set utilization 0.54
set macro_halo 2.0
set signal_layers M2-M6
