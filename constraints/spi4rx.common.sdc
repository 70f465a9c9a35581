# CLOCKS
# axi_clk is an input at half the rate of sys_clk, from the same source with rising
# edges aligned, so the two are timed together as one synchronous pair.
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
foreach port {0 1 2 3} {
    create_clock -name rx${port}_clk -period $rx_period [get_ports rx${port}_clk]
}
set_clock_uncertainty -setup 0.19 [get_clocks {sys_clk rx0_clk rx1_clk rx2_clk rx3_clk}]
set_clock_uncertainty -setup 0.39 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# RESETS
# The reset pins are asynchronous and feed only the first stage of a reset
# synchronizer, here or inside a partition, so the wire is bounded to one period of
# the domain and hold is not checked.
set_max_delay $sys_period -ignore_clock_latency -from [get_ports sys_rst_n]
set_false_path -hold -from [get_ports sys_rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
foreach port {0 1 2 3} {
    set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx${port}_rst_n]
    set_false_path -hold -from [get_ports rx${port}_rst_n]
}

# SCAN CHAINS
# Chains 6N to 6N+4 run on rxN_clk and 6N+5 on sys_clk inside partition N. The top's
# own chains are 24 to 30 on sys_clk and 31 on axi_clk.
set scan_chains(sys_clk) {5 11 17 23 24 25 26 27 28 29 30}
set scan_chains(axi_clk) {31}
foreach port {0 1 2 3} {
    set scan_chains(rx${port}_clk) {}
    foreach chain {0 1 2 3 4} { lappend scan_chains(rx${port}_clk) [expr {6 * $port + $chain}] }
}
proc scan_ports {clock direction} {
    global scan_chains
    set names {}
    foreach chain $scan_chains($clock) { lappend names "scan_${direction}\[$chain\]" }
    get_ports $names
}
