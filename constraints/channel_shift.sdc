# Channel, scan shift mode

# Shift clock, which the top's clock mux puts on the clk pin
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# Output loads
set_load 5 [all_outputs]

# Test controls
# The top holds test_mode high for the whole test, which opens every clock
# gate through its test enable, so that every scan flop shifts.
set_case_analysis 1 [get_ports test_mode]
# Shift mode is defined by scan_en high: each scan flop takes its scan
# input, and only the chains are timed as data.
set_case_analysis 1 [get_ports scan_en]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Chains run from the test access at the west end along the north channel,
# up to 1,000 um of buffered wire, so they get a fifth of the period.
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Test controls come from the same test access as the chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# Every other port holds or toggles without a meaning while shifting. It
# keeps the same fifth of the period so that no path is left untimed.
set functional_inputs [get_ports {rst_n chan_id* ar_ready rd_* sp_ready tr_req_ready tr_rsp_* inv_valid inv_vpn* inv_all reg_req_* ev_ready bist_run}]
set functional_outputs [get_ports {ar_valid ar_addr* ar_tag* sp_valid sp_data* sp_strb* tr_req_valid tr_req_vpn* inv_done reg_rsp_* ev_valid ev_kind* ev_desc* ev_va* bist_done bist_fail* idle}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
