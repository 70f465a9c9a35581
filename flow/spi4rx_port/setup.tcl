# OUTLINE
# The placer counts 1.069 mm2 of cells after the scan swap and tie insertion, so 62 %
# needs 1.724 mm2 of rows beside the SRAMs. The width is set by the die's aspect
# ratio with four partitions in a row, and the height follows: 2,724 sites by 432 rows.
set die_width 1307.52
set die_height 1632.96
set core_box {4.80 3.78 1302.72 1629.18}
set utilization_target 0.62

# MACROS
# Two pairs of SRAMs under a north pin band of 33 um. In each pair the lower macro is
# mirrored so that both pin edges face one 60 um channel.
set macro_x 302.40
set macro_sites {
    1462.86 R0
    1265.89 MX
    1108.92 R0
    911.95 MX
}
set macro_halo 4.0

# Rows from each macro's pin edge, one for each pin group. The write port's registers
# are left to the placer: their paths have over 3.5 ns to spare, and at the pins they
# missed hold by 0.67 ns against the SRAM's hold time of about 1 ns.
set macro_register_rows {B_DOUT}

# ROUTING
set signal_layers Metal2-Metal5
set pin_layer Metal2

# PINS
# South: lanes 0 to 7, 16, 8 to 15 from west to east, 32 samples each, with rx_clk and
# rx_stat in the middle of lane 16. North: control and the register bus to the west of
# sys_clk, status and the read port to the east.
set lane_order {0 1 2 3 4 5 6 7 16 8 9 10 11 12 13 14 15}
set lane_pitch 60.0
set pin_margin 5.04

# POWER
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set row_height 3.78
set sram_strap_width 2.2
set sram_strap_pitch 20.0

# SCAN
set rx_chains 5
set sys_chains 1
set chain_band 15.12

# PLACEMENT
set placement_density 0.68

# CLOCK TREE
# Hold is repaired at the slow and fast corners together. The margin covers the SRAM
# data pins, whose hold time is about 1 ns.
set hold_margin 0.1

# Repairs aim past zero, because extraction after the detailed route reads about
# 0.1 ns worse than the estimates that they work on.
set setup_margin 0.15

# ROUTING
# Adjustments taken from a partition of this size: Metal2 stays mostly free for pin
# access, which halves the detailed route against a flat 0.2.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set top_signal_layer Metal5
set antenna_margin 10
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}

# ECO
# The repair after the detailed route times its own extraction, which reads the long
# wires of burst packing and the tag store about 0.15 ns better than sign-off.
set eco_setup_margin 0.3
set eco_hold_margin 0.05

# VARIANT
# A later outline of the same level replaces some of the settings above.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source flow/$level/$::env(FLOW_VARIANT).tcl
}
