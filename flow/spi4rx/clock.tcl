source flow/common.tcl
source flow/$level/setup.tcl
load_stage place

# CLOCK TREES
# The partitions' clock pins are sinks with the latency of their timing views, and the
# top's own registers are balanced against them.
set_cts_config -sink_clustering_size 8 -sink_clustering_max_diameter 60
clock_tree_synthesis -sink_clustering_enable -balance_levels -max_skew 0.15
set_propagated_clock [all_clocks]

# AXI CLOCK LATENCY
# axi_clk is sys_clk halved outside the block, so the two are timed as one clock. The
# system tree reaches into the partitions and its registers see about 2.4 ns, while
# the AXI tree serves the band's west end alone and is done in 0.7 ns. Delay cells
# between the axi_clk port and the AXI tree's root close the gap.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

set block [ord::get_db_block]
set port [$block findBTerm axi_clk]
set port_net [$port getNet]
set delay_master [[ord::get_db] findMaster $axi_delay_cell]
set port_x [[$port getBBox] xMin]
set port_y [[$port getBBox] yMin]
estimate_parasitics -placement
set gap [expr {[mean_latency sys_clk] - [mean_latency axi_clk]}]
set delays 0
set source $port_net
while {$gap > $axi_latency_tolerance && $delays < $axi_delay_limit} {
    set delayed [odb::dbNet_create $block axi_clk_delayed_$delays]
    foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $delayed
    }
    set cell [odb::dbInst_create $block $delay_master axi_clk_delay_$delays]
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $delayed
    set source $delayed
    $cell setLocation [expr {$port_x + 20000}] $port_y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    incr delays
    estimate_parasitics -placement
    set gap [expr {[mean_latency sys_clk] - [mean_latency axi_clk]}]
}
utl::report [format "AXI clock: %d delay cells, %.3f ns below the system clock" $delays $gap]
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage clock
save_stage clock
