# RECEIVE CLOCK
# The cone runs from the bin registers to the load mux of window_starved, so it gets
# the receive period less the registers' clock to output and the mux with setup.
create_clock -name rx_clk -period 6.43
set_clock_uncertainty -setup 0.19 [get_clocks rx_clk]
set_input_delay -clock rx_clk 0.5 [all_inputs]
set_output_delay -clock rx_clk 1.0 [all_outputs]
