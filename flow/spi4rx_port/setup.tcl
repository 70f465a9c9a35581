# OUTLINE
# 2,146 sites by 364 rows; the core keeps 10 sites and one row clear of the die edge.
set die_width 1030.08
set die_height 1375.92
set core_box {4.80 3.78 1025.28 1372.14}
set utilization_target 0.62

# MACROS
# Two pairs of SRAMs under a north pin band of 33 um. In each pair the lower macro is
# mirrored so that both pin edges face one 60 um channel.
set macro_x 163.68
set macro_sites {
    1205.82 R0
    1008.85 MX
    851.88  R0
    654.91  MX
}
set macro_halo 4.0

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
set sram_strap_width 2.2
set sram_strap_pitch 20.0

# SCAN
set rx_chains 5
set sys_chains 1
set chain_band 15.12

# PLACEMENT
set placement_density 0.68

# CLOCK TREE
# Hold into the SRAM pins needs more margin than the logic, at the fast corner.
set hold_margin 0.1
