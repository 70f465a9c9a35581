set sys_period 6.43
set axi_period 12.86
set rx_period 6.43
source constraints/spi4rx.common.sdc

# TEST MODE
# Scan is off in functional mode: the scan muxes select functional data and the
# reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# Inside each partition the last flop of a chain reaches scan_out through an AND with
# scan_en, so in this mode every partition's scan_out is 0. The partition's timing
# view has no function for that AND, and without this its chain outputs would be
# timed to the top's scan_out pins as if they carried data.
set_case_analysis 0 [get_pins u_port*/scan_out*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# rxN_clk interfaces, south edge
# The receive clock arrives with the data from the front end, so these budgets count
# from the clock at its port and not from the tree's mean arrival.
foreach port {0 1 2 3} {
    set clock rx${port}_clk
    set_input_delay -clock $clock -max 2.25 [get_ports rx${port}_sample*]
    set_input_delay -clock $clock -min 0.0 [get_ports rx${port}_sample*]
    set_output_delay -clock $clock -max 2.25 [get_ports rx${port}_stat*]
    set_output_delay -clock $clock -min 0.0 [get_ports rx${port}_stat*]
}

# sys_clk interface, north edge
set seg_outputs [get_ports -filter "direction == output" seg_*]
set_input_delay {*}[at_mean_arrival sys_clk] -max 3.2 [get_ports seg_ready]
set_input_delay {*}[at_mean_arrival sys_clk] -min 0.0 [get_ports seg_ready]
set_output_delay {*}[at_mean_arrival sys_clk] -max 3.2 $seg_outputs
set_output_delay {*}[at_mean_arrival sys_clk] -min 0.0 $seg_outputs

# axi_clk interface, west edge
set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_rready}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}[at_mean_arrival axi_clk] -max 5.8 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0.0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 5.8 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0.0 $axi_outputs

# scan ports, west edge
# They carry no data in this mode. The partitions' chains start up to 3.3 mm from the
# west edge, so the outside keeps 20 % of the period and the wire the rest.
foreach clock [array names scan_chains] {
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[at_mean_arrival $clock] -max $budget [scan_ports $clock in]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [scan_ports $clock in]
    set_output_delay {*}[at_mean_arrival $clock] -max $budget [scan_ports $clock out]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [scan_ports $clock out]
}
