source flow/common.tcl
source flow/$level/setup.tcl
load_stage place

# CLOCK TREES
# The partitions' clock pins are sinks with the latency of their timing views, and the
# top's own registers are balanced against them.
set_cts_config -sink_clustering_size 8 -sink_clustering_max_diameter 60
clock_tree_synthesis -sink_clustering_enable -balance_levels -max_skew 0.15
set_propagated_clock [all_clocks]

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage clock
save_stage clock
