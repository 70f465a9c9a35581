source flow/common.tcl
source flow/$level/setup.tcl
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]

# REPAIR ON EXTRACTED WIRES
repair_routed

# LOAD REPAIR
# On sign-off's extraction a repair buffer on a read bus wire of the band drove more
# than its cell's limit (load_slew20548, sg13g2_buf_1, 319.6 fF against 300 fF in the
# first top run of release 1.3), which the timing repair does not look at. The
# drivers are sized again on the extracted wires with a margin, and the router
# finishes the touched nets.
set eco_cap_margin 15
extract_for_timing $build/eco_load.spef
remove_fillers
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin
detailed_placement
global_route -end_incremental
filler_placement $filler_cells
global_connect
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
    -droute_end_iter 64 -or_seed 1 -verbose 1
check_antennas

extract_for_timing $build/eco.spef
report_stage eco
save_stage eco
