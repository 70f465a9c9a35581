# CLOCKS
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]
set_clock_uncertainty -setup 0.19 [get_clocks {rx_clk sys_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_clk sys_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLOCK CROSSINGS
# rx_clk and sys_clk are asynchronous. Every crossing is a two-flop synchronizer or
# data held stable behind one, so only the wire is bounded, to one destination period,
# and hold is not checked.
set_max_delay $sys_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks sys_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks sys_clk]
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks rx_clk]

# CONFIGURATION READ IN PLACE
# The receive side reads the carve and thresholds straight from the register bank,
# through the channel lookup, the line placement and the status compares. The bank
# writes them only after A has been low for 20 system cycles, when the receive side
# has left its session, and they have been still for one system and two receive
# periods at the first receive edge that keeps them. The bound of two receive
# periods therefore only limits their settling, and hold is not checked.
set config_registers [get_cells {u_regs.region_base* u_regs.region_size_m1* u_regs.region_channel*
    u_regs.region_enable* u_regs.starve_thr* u_regs.hungry_thr*}]
set_max_delay [expr {2 * $rx_period}] -ignore_clock_latency -from $config_registers -to [get_clocks rx_clk]
set_false_path -hold -from $config_registers -to [get_clocks rx_clk]

# The read side takes the carve into its issue and channel registers, which it holds
# clear while it is not online. The bank changes the carve only when that clear is
# high in the following cycle, so each of these paths has two periods. The partition
# bench's configuration check asserts it at every change.
set_multicycle_path 2 -setup -from $config_registers -to [get_cells u_read.*]
set_multicycle_path 1 -hold -from $config_registers -to [get_cells u_read.*]

# RESETS
# The reset pins are asynchronous and feed only the first stage of their domain's
# reset synchronizer, so the wire is bounded to one period of that domain and hold
# is not checked.
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
set_max_delay $sys_period -ignore_clock_latency -from [get_ports sys_rst_n]
set_false_path -hold -from [get_ports sys_rst_n]
