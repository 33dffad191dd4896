# Channel, functional mode

# Speed grade
# Each budget is the time that the top spends outside the channel on that
# port, measured on the routed cluster and rounded up to 10 ps. Only the
# scratchpad ports reach the cluster's pins without a top register, so
# only they differ between the grades.
switch -exact -- $::env(SPEED_GRADE) {
    900mhz {
        set period 1111
        set sp_out_budget 670
        set sp_in_budget 600
    }
    1ghz {
        set period 1000
        set sp_out_budget 620
        set sp_in_budget 550
    }
    default {
        error "SPEED_GRADE $::env(SPEED_GRADE) is neither 900mhz nor 1ghz"
    }
}

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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
# Functional mode runs with test_mode low: the clock gates' test enables
# are then off and every gated register follows its own enable.
set_case_analysis 0 [get_ports test_mode]
# Scan shifting happens only in shift mode, so every scan flop takes its
# functional data here.
set_case_analysis 0 [get_ports scan_en]

# Port budgets, counted from the mean clock arrival at the channel's
# registers. The measurement behind each figure is in the implementation
# guide.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset copy from the top's register at the south edge
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Line requests, to the request chain stage at the south edge
set_output_delay {*}$outside -max 680 [get_ports {ar_valid ar_addr* ar_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {ar_valid ar_addr* ar_tag*}]
set_input_delay {*}$outside -max 620 [get_ports ar_ready]
set_input_delay {*}$outside -min 0 [get_ports ar_ready]

# Read beats, from the port register E0 up to 190 um along the south channel
set_input_delay {*}$outside -max 760 [get_ports {rd_valid rd_tag* rd_last rd_err rd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rd_valid rd_tag* rd_last rd_err rd_data*}]

# Scratchpad port, through the north channel to the cluster pins
set_output_delay {*}$outside -max $sp_out_budget [get_ports {sp_valid sp_data* sp_strb*}]
set_output_delay {*}$outside -min 0 [get_ports {sp_valid sp_data* sp_strb*}]
set_input_delay {*}$outside -max $sp_in_budget [get_ports sp_ready]
set_input_delay {*}$outside -min 0 [get_ports sp_ready]

# Translation chain and broadcast, north edge
set_output_delay {*}$outside -max 690 [get_ports {tr_req_valid tr_req_vpn* inv_done}]
set_output_delay {*}$outside -min 0 [get_ports {tr_req_valid tr_req_vpn* inv_done}]
set_input_delay {*}$outside -max 580 [get_ports {tr_req_ready tr_rsp_* inv_valid inv_vpn* inv_all}]
set_input_delay {*}$outside -min 0 [get_ports {tr_req_ready tr_rsp_* inv_valid inv_vpn* inv_all}]

# Register bus, north edge
set_input_delay {*}$outside -max 600 [get_ports reg_req_*]
set_input_delay {*}$outside -min 0 [get_ports reg_req_*]
set_output_delay {*}$outside -max 650 [get_ports reg_rsp_*]
set_output_delay {*}$outside -min 0 [get_ports reg_rsp_*]

# Event chain, north edge
set_output_delay {*}$outside -max 650 [get_ports {ev_valid ev_kind* ev_desc* ev_va*}]
set_output_delay {*}$outside -min 0 [get_ports {ev_valid ev_kind* ev_desc* ev_va*}]
set_input_delay {*}$outside -max 300 [get_ports ev_ready]
set_input_delay {*}$outside -min 0 [get_ports ev_ready]

# Memory test and status, north edge
set_input_delay {*}$outside -max 260 [get_ports bist_run]
set_input_delay {*}$outside -min 0 [get_ports bist_run]
set_output_delay {*}$outside -max 410 [get_ports {bist_done bist_fail* idle}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail* idle}]

# Channel number. The top ties it, but it gets an ordinary north-edge
# budget so that no exception is needed for it.
set_input_delay {*}$outside -max 200 [get_ports chan_id*]
set_input_delay {*}$outside -min 0 [get_ports chan_id*]

# Scan ports, which are quiet in this mode, keep the north-edge budget
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
