source flow/common.tcl
source flow/$level/setup.tcl
set ::clock_tree_built 1
load_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers

# GLOBAL ROUTE
# Metal2 carries the cells' pin access, so the router is kept off most of it.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/route.guide -congestion_report_file $build/congestion.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement

# FILLERS
# Fill cells only: decap cells break the Metal1 spacing rule next to some cells.
filler_placement $filler_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
    -droute_end_iter 64 -or_seed 1 -verbose 1
check_antennas

extract_for_timing $build/route.spef
report_stage route
save_stage route
