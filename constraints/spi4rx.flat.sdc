# CROSSINGS INSIDE THE PARTITIONS
# Timed flat, each partition's receive clock is the top's rxN_clk. Its crossings with
# sys_clk are bounded as in the partition's own constraints.
foreach port {0 1 2 3} {
    set clock rx${port}_clk
    set_max_delay $sys_period -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks sys_clk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks sys_clk]
    set_max_delay $rx_period -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks $clock]
}
