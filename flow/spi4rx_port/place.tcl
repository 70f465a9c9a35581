source flow/common.tcl
source flow/$level/setup.tcl
load_stage floorplan

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density

# SCAN CHAINS
stitch_clock rx_clk $rx_chains 0 $chain_band
stitch_clock sys_clk $sys_chains $rx_chains $chain_band
global_connect

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
