# OUTLINE
# Four partitions of 1,307.52 um with three channels and two margins set the width.
# The band above them takes its height from the horizontal tracks that the four read
# buses need across it, which is more than the top's own cells need at 68 %. The
# core is 11,148 sites by 545 rows.
set die_width 5360.64
set die_height 2060.10
set core_box {4.80 3.78 5355.84 2056.32}
set utilization_target 0.68

# PARTITIONS
# Four partitions in a row from west to east with 20.16 um channels, above a strip
# of 22.68 um rows for the port buffers and boundary diodes and under the top band.
# The channels and the margins beside the partitions take no cells, so that nothing
# in the band needs a wire down them.
set block_y 26.46
set block_sites {35.04 1362.72 2690.40 4018.08}
set block_halo 1.0

# ROUTING
# TopMetal2 carries power only.
set signal_layers Metal2-TopMetal1
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3

# PINS
# West edge: the AXI port, clocks, resets and scan ports, all beside the top band.
# North edge: the four 128-bit lines of seg_data from west to east, with the
# segment's control between lines 1 and 2, over the two middle partitions, where the
# merge sits. Spread over the whole edge, the outer pins were up to 1.2 mm beyond the
# merge and their paths missed setup by 0.09 ns (layout of 191619d).
set band_from 1663.20
set north_from 1362.72
set north_to 3997.92

# POWER
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set top_strap_width 5.0
set top_strap_pitch 75.6

# SCAN
set sys_chains 7
set axi_chains 1
set first_top_chain 24
set chain_band 15.12

# PLACEMENT
set placement_density 0.70

# CLOCK TREE
# Hold is repaired at the slow and fast corners together.
set hold_margin 0.1
set axi_delay_cell sg13g2_dlygate4sd3_1
set axi_latency_tolerance 0.15
set axi_delay_limit 8

# Repairs aim past zero, because extraction after the detailed route reads about
# 0.1 ns worse than the estimates that they work on.
set setup_margin 0.15

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set top_signal_layer TopMetal1
set antenna_margin 10
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}

# ECO
# The repair after the detailed route times its own extraction, which reads long
# wires better than sign-off.
set eco_setup_margin 0.3
set eco_hold_margin 0.05

# CONSTRAINTS
# The functional constraints hold the partitions' scan_out pins at 0. A constant net
# gets no port buffer and no slew or load repair, and the chains' shift paths need
# both, so the flow frees these pins and drops only their setup checks in this mode.
rename read_constraints read_mode_constraints
proc read_constraints {} {
    read_mode_constraints
    unset_case_analysis [get_pins u_port*/scan_out*]
    set_false_path -setup -through [get_pins u_port*/scan_out*]
}

# VARIANT
# A later outline of the same level replaces some of the settings above.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source flow/$level/$::env(FLOW_VARIANT).tcl
}
