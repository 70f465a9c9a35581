source flow/common.tcl
source flow/$level/setup.tcl
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]

# REPAIR ON EXTRACTED WIRES
repair_routed

extract_for_timing $build/eco.spef
report_stage eco
save_stage eco
