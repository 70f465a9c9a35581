source flow/common.tcl
source flow/$level/setup.tcl
set ::clock_tree_built 1
load_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers

# PARTITION BOUNDARY ANTENNAS
# The partition's abstract carries no antenna figures, so a long top wire into it can
# charge its input gates unseen. Each partition input gets a diode beside its pin, and
# each top gate that a partition drives gets one beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode "boundary_diode_$diodes"]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
}
foreach name [macro_instances] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                add_diode $net {*}[[$load getInst] getLocation]
            }
        }
    }
}
utl::report "Placed $diodes diodes at the partition boundary"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/route.guide -congestion_report_file $build/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Only timing is repaired here. Slew and load were repaired at placement, and a
# repair of them on the band's global routes buffered 40,000 nets.
global_route -start_incremental
estimate_parasitics -global_routing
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
