# Channel integration, scan shift mode

# No driving cells and no derates, as in the functional mode
source /opt/signoff/sdc.tcl

# Shift clock, put on the clk pin by the top's clock mux
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls on
# test_mode opens every clock gate through its test enable, and scan_en
# makes each scan flop take its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Output loads
set_load 5 [all_outputs]

# Budgets, counted from the mean clock arrival at the channel's registers
set outside [at_mean_arrival scan_clk]

# Chains
# The chains run up to 1,000 um to the test access at the cluster's west
# edge, so they get a fifth of the shift period.
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Every other port
# The other ports carry no meaning while the chains shift. They keep the
# same budget, so that no path is left untimed.
set other_inputs [get_ports {rst_n chan_id* ar_ready rd_* sp_ready tr_req_ready tr_rsp_* inv_valid inv_vpn* inv_all reg_req_* ev_ready bist_run}]
set other_outputs [get_ports {ar_valid ar_addr* ar_tag* sp_valid sp_data* sp_strb* tr_req_valid tr_req_vpn* inv_done reg_rsp_* ev_valid ev_kind* ev_desc* ev_va* bist_done bist_fail* idle}]
set_input_delay {*}$outside -max 2000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 2000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
