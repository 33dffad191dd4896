# Cluster integration, scan shift mode

# No driving cells and no derates, as in the functional mode
source /opt/signoff/sdc.tcl

# Shift clock
# test_mode puts scan_clk at the root of the core and ring trees, so it is
# the only clock in this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Output loads
set_load 5.0 [all_outputs]

set tester [at_mean_arrival scan_clk]

# Chains
set_input_delay {*}$tester -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$tester -min 0 [get_ports scan_in[*]]
set_output_delay {*}$tester -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$tester -min 0 [get_ports scan_out[*]]

# Every other pin
# The tester drives and strobes every other pin on scan_clk while the
# chains shift, the resets included.
set other_inputs [get_ports {rst_n ring_rst_n bist_start node_id[*]
  axi*_arready axi*_rvalid axi*_rid[*] axi*_rdata[*] axi*_rresp[*] axi*_rlast sp*_ready
  iommu_req_ready iommu_rsp_valid iommu_rsp_chan[*] iommu_rsp_ppn[*] iommu_rsp_huge iommu_rsp_fault
  iommu_inv_valid iommu_inv_vpn[*] iommu_inv_all ring_in_*}]
set other_outputs [get_ports {axi*_arvalid axi*_arid[*] axi*_araddr[*] axi*_arlen[*] axi*_arsize[*] axi*_arburst[*]
  axi*_rready sp*_valid sp*_data[*] sp*_strb[*] iommu_req_valid iommu_req_vpn[*] iommu_req_chan[*]
  iommu_rsp_ready iommu_inv_ready iommu_inv_done ring_out_* bist_done bist_fail}]
set_input_delay {*}$tester -max 2000 $other_inputs
set_input_delay {*}$tester -min 0 $other_inputs
set_output_delay {*}$tester -max 2000 $other_outputs
set_output_delay {*}$tester -min 0 $other_outputs

# clk and ring_clk reach only the unselected inputs of the clock muxes in
# this mode, so they are timed as ordinary pins
set_input_delay {*}$tester -max 2000 [get_ports {clk ring_clk}]
set_input_delay {*}$tester -min 0 [get_ports {clk ring_clk}]
