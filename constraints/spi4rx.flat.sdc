# CROSSINGS INSIDE THE PARTITIONS
# Timed flat, each partition's receive clock is the top's rxN_clk. Its crossings with
# sys_clk are bounded as in the partition's own constraints.
foreach port {0 1 2 3} {
    set clock rx${port}_clk
    set_max_delay $sys_period -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks sys_clk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks sys_clk]
    set_max_delay $rx_period -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks $clock]

    # The receive side reads the carve and thresholds in place, bounded to two receive
    # periods as in the partition, because the register bank holds them still while
    # the receive side keeps them.
    set bank u_port$port/u_regs
    set config_registers [get_cells "$bank.region_base* $bank.region_size_m1* $bank.region_channel*
        $bank.region_enable* $bank.starve_thr* $bank.hungry_thr*"]
    set_max_delay [expr {2 * $rx_period}] -ignore_clock_latency -from $config_registers -to [get_clocks $clock]
    set_false_path -hold -from $config_registers -to [get_clocks $clock]

    # The read side takes them in two system periods, as in the partition
    set_multicycle_path 2 -setup -from $config_registers -to [get_cells u_port$port/u_read.*]
    set_multicycle_path 1 -hold -from $config_registers -to [get_cells u_port$port/u_read.*]
}
