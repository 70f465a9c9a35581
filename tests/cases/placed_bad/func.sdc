create_clock -name clk -period 0.40 [get_ports clk]
set_input_delay -clock clk 0.05 [get_ports data_in]

# The clock gate enable that the block used to have
set_false_path -from [get_ports gate_enable]
