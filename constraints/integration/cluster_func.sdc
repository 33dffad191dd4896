# Cluster integration, functional mode

# These constraints carry no driving cells and no derates. The timing views
# are written from them, and a driving cell would enter every arc of a view.
# Variation is left to the chip's own settings.
source /opt/signoff/sdc.tcl

# Speed grade
# Set SPEED_GRADE in the environment to 900mhz or 1ghz before reading this
# file. The 1.0 GHz grade keeps each neighbour's share of the period.
switch -exact -- $::env(SPEED_GRADE) {
    900mhz {
        set period 1111
        set axi_delay 555
        set sp_delay 445
        set iommu_delay 610
        set test_delay 555
    }
    1ghz {
        set period 1000
        set axi_delay 500
        set sp_delay 400
        set iommu_delay 549
        set test_delay 500
    }
    default {
        error "SPEED_GRADE $::env(SPEED_GRADE) is neither 900mhz nor 1ghz"
    }
}

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls off, so that the clock muxes pass clk and ring_clk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Output loads
set_load 5.0 [all_outputs]

# Budgets outside the cluster, counted from the mean clock arrival at its
# registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# AXI4 read ports
set axi_inputs [get_ports {axi*_arready axi*_rvalid axi*_rid[*] axi*_rdata[*] axi*_rresp[*] axi*_rlast}]
set axi_outputs [get_ports {axi*_arvalid axi*_arid[*] axi*_araddr[*] axi*_arlen[*] axi*_arsize[*] axi*_arburst[*] axi*_rready}]
set_input_delay {*}$core -max $axi_delay $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $axi_delay $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Scratchpad write ports
set_input_delay {*}$core -max $sp_delay [get_ports sp*_ready]
set_input_delay {*}$core -min 0 [get_ports sp*_ready]
set sp_outputs [get_ports {sp*_valid sp*_data[*] sp*_strb[*]}]
set_output_delay {*}$core -max $sp_delay $sp_outputs
set_output_delay {*}$core -min 0 $sp_outputs

# IOMMU port
set iommu_inputs [get_ports {iommu_req_ready iommu_rsp_valid iommu_rsp_chan[*] iommu_rsp_ppn[*]
  iommu_rsp_huge iommu_rsp_fault iommu_inv_valid iommu_inv_vpn[*] iommu_inv_all}]
set iommu_outputs [get_ports {iommu_req_valid iommu_req_vpn[*] iommu_req_chan[*] iommu_rsp_ready iommu_inv_ready iommu_inv_done}]
set_input_delay {*}$core -max $iommu_delay $iommu_inputs
set_input_delay {*}$core -min 0 $iommu_inputs
set_output_delay {*}$core -max $iommu_delay $iommu_outputs
set_output_delay {*}$core -min 0 $iommu_outputs

# Register ring
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Test access
set core_scan_inputs [get_ports [list scan_clk {*}[lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} { format {scan_in[%d]} $bit }]]]
set_input_delay {*}$core -max $test_delay $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $test_delay [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*] bist_done bist_fail}]

# Chain 17 starts on the ring head's flops, so its input counts from
# ring_clk and its cut below crosses no clock domain.
set_input_delay {*}$ring -max $test_delay [get_ports scan_in[17]]
set_input_delay {*}$ring -min 0 [get_ports scan_in[17]]

# Scan paths
# The chains carry no data in this mode and run the length of the strip
# to the west edge, which no core cycle covers. The shift mode times them.
set_false_path -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]

# Asynchronous inputs
# bist_start and ring_rst_n reach synchronizers only. They are bounded to
# one core cycle, and hold is dropped because no clock launches them.
set async_inputs [get_ports {ring_rst_n bist_start}]
set_max_delay -ignore_clock_latency $period -from $async_inputs
set_false_path -hold -from $async_inputs

# node_id is tied on the die and read by the ring node alone. It is
# bounded to one ring cycle, with hold dropped.
set_max_delay -ignore_clock_latency 5000 -from [get_ports node_id[*]]
set_false_path -hold -from [get_ports node_id[*]]

# The raw rst_n forces every core-domain valid and ready low at the port
# gates along the whole strip. The far sides take the same pin, so the
# gates need only act before the synchronized reset, two core cycles at
# the least. Hold is dropped.
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# clk and ring_clk are asynchronous and meet only in the ring head's FIFOs
# and its reset round. From clk the Gray pointer bits must land within one
# core cycle of each other. From ring_clk a pointer moves at most once in
# 5 ns after its word is written, and the word is read two core cycles
# after the pointer is synchronized, so that direction gets two core
# cycles. Hold is dropped both ways.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
