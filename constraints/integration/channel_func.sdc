# Channel integration, functional mode

# These constraints carry no driving cells and no derates. The timing views
# are written from them, and a driving cell would enter every arc of a view.
# Variation is left to the level that places the channel.
source /opt/signoff/sdc.tcl

# Speed grade
# Set SPEED_GRADE in the environment to 900mhz or 1ghz before reading this
# file. Only the scratchpad budgets follow it, because only those ports
# reach the cluster's pins with no top register between.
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

# Test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Output loads
set_load 5 [all_outputs]

# Budgets outside the channel, counted from the mean clock arrival at its
# registers
set outside [at_mean_arrival clk]

# South edge: reset copy, line requests and read beats
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 680 [get_ports {ar_valid ar_addr* ar_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {ar_valid ar_addr* ar_tag*}]
set_input_delay {*}$outside -max 620 [get_ports ar_ready]
set_input_delay {*}$outside -min 0 [get_ports ar_ready]
set_input_delay {*}$outside -max 760 [get_ports {rd_valid rd_tag* rd_last rd_err rd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rd_valid rd_tag* rd_last rd_err rd_data*}]

# Scratchpad port, which continues to the cluster's pins
set_output_delay {*}$outside -max $sp_out_budget [get_ports {sp_valid sp_data* sp_strb*}]
set_output_delay {*}$outside -min 0 [get_ports {sp_valid sp_data* sp_strb*}]
set_input_delay {*}$outside -max $sp_in_budget [get_ports sp_ready]
set_input_delay {*}$outside -min 0 [get_ports sp_ready]

# North edge: translation chain and broadcast
set_output_delay {*}$outside -max 690 [get_ports {tr_req_valid tr_req_vpn* inv_done}]
set_output_delay {*}$outside -min 0 [get_ports {tr_req_valid tr_req_vpn* inv_done}]
set_input_delay {*}$outside -max 580 [get_ports {tr_req_ready tr_rsp_* inv_valid inv_vpn* inv_all}]
set_input_delay {*}$outside -min 0 [get_ports {tr_req_ready tr_rsp_* inv_valid inv_vpn* inv_all}]

# North edge: register bus and event chain
set_input_delay {*}$outside -max 600 [get_ports reg_req_*]
set_input_delay {*}$outside -min 0 [get_ports reg_req_*]
set_output_delay {*}$outside -max 650 [get_ports reg_rsp_*]
set_output_delay {*}$outside -min 0 [get_ports reg_rsp_*]
set_output_delay {*}$outside -max 650 [get_ports {ev_valid ev_kind* ev_desc* ev_va*}]
set_output_delay {*}$outside -min 0 [get_ports {ev_valid ev_kind* ev_desc* ev_va*}]
set_input_delay {*}$outside -max 300 [get_ports ev_ready]
set_input_delay {*}$outside -min 0 [get_ports ev_ready]

# North edge: memory test, idle and channel number
# chan_id is tied in the top. It keeps an ordinary budget, so that it needs
# no exception.
set_input_delay {*}$outside -max 260 [get_ports bist_run]
set_input_delay {*}$outside -min 0 [get_ports bist_run]
set_input_delay {*}$outside -max 200 [get_ports chan_id*]
set_input_delay {*}$outside -min 0 [get_ports chan_id*]
set_output_delay {*}$outside -max 410 [get_ports {bist_done bist_fail* idle}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail* idle}]

# Scan ports, quiet in this mode
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
