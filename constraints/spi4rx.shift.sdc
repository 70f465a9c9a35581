set sys_period 40.0
set axi_period 40.0
set rx_period 40.0
source constraints/spi4rx.common.sdc

# TEST MODE
# Shift mode: every flop takes its scan input and the reset pins drive the domain
# resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift_budget 10.0

foreach port {0 1 2 3} {
    set clock rx${port}_clk
    set inputs [concat [get_ports rx${port}_sample*] [scan_ports $clock in]]
    set outputs [concat [get_ports rx${port}_stat*] [scan_ports $clock out]]
    set_input_delay {*}[at_mean_arrival $clock] -max $shift_budget $inputs
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $inputs
    set_output_delay {*}[at_mean_arrival $clock] -max $shift_budget $outputs
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $outputs
}

set sys_inputs [concat [get_ports seg_ready] [scan_ports sys_clk in]]
set sys_outputs [concat [get_ports -filter "direction == output" seg_*] [scan_ports sys_clk out]]
set_input_delay {*}[at_mean_arrival sys_clk] -max $shift_budget $sys_inputs
set_input_delay {*}[at_mean_arrival sys_clk] -min 0.0 $sys_inputs
set_output_delay {*}[at_mean_arrival sys_clk] -max $shift_budget $sys_outputs
set_output_delay {*}[at_mean_arrival sys_clk] -min 0.0 $sys_outputs

set axi_inputs [concat [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_rready}] [scan_ports axi_clk in]]
set axi_outputs [concat [get_ports -filter "direction == output" axi_*] [scan_ports axi_clk out]]
set_input_delay {*}[at_mean_arrival axi_clk] -max $shift_budget $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0.0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max $shift_budget $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0.0 $axi_outputs
