# Cluster scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
# test_mode puts scan_clk at the root of the core and ring trees, so it is
# the only clock in this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold the tester's controls, which select scan_clk and shift every chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAMs by 10% where they are seen, because they have only a
# typical view. In the hierarchical run the channels hide them behind their
# own slow and fast views, so the lines find nothing there and are skipped.
foreach sram {fakeram_256x128 fakeram7_64x256} {
  set cells [get_lib_cells -quiet */$sram]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5.0 [all_outputs]

set tester [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$tester -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$tester -min 0 [get_ports scan_in[*]]
set_output_delay {*}$tester -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$tester -min 0 [get_ports scan_out[*]]

# Other pins
# The tester drives and strobes every other pin on scan_clk while it
# shifts, the resets included.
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

# clk and ring_clk reach only the unselected inputs of the clock muxes
# here, so they are held like any other pin in place of clocks of their own
set_input_delay {*}$tester -max 2000 [get_ports {clk ring_clk}]
set_input_delay {*}$tester -min 0 [get_ports {clk ring_clk}]
