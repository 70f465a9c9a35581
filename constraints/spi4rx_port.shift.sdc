set rx_period 40.0
set sys_period 40.0
source constraints/spi4rx_port.common.sdc

# TEST MODE
# Shift mode: every flop takes its scan input and the reset pins drive the domain
# resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift_budget 10.0

# rx_clk interface and chains 0 to 4
set rx_inputs [get_ports {rx_sample* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set rx_outputs [get_ports {rx_stat* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max $shift_budget $rx_inputs
set_input_delay {*}[at_mean_arrival rx_clk] -min 0.0 $rx_inputs
set_output_delay {*}[at_mean_arrival rx_clk] -max $shift_budget $rx_outputs
set_output_delay {*}[at_mean_arrival rx_clk] -min 0.0 $rx_outputs

# sys_clk interface and chain 5
set sys_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_strb* rd_req rd_region* scan_in[5]}]
set sys_outputs [get_ports {reg_ack reg_slverr reg_rdata* rd_ready rd_valid rd_data* rd_first rd_last rd_bytes* rd_sop rd_eop rd_err rd_channel* sts_* scan_out[5]}]
set_input_delay {*}[at_mean_arrival sys_clk] -max $shift_budget $sys_inputs
set_input_delay {*}[at_mean_arrival sys_clk] -min 0.0 $sys_inputs
set_output_delay {*}[at_mean_arrival sys_clk] -max $shift_budget $sys_outputs
set_output_delay {*}[at_mean_arrival sys_clk] -min 0.0 $sys_outputs
