# OUTLINE
# Planned at 4,250 x 1,640 um. The placer counts 0.767 mm2 of the top's own cells after the scan swap
# and tie insertion, so 68 % needs 1.128 mm2 beside the partitions. With the partitions 2,427 um tall
# the core grows to 698 rows. The die is 8,855 sites by 700 rows.
set die_width 4250.40
set die_height 2646.00
set core_box {4.80 3.78 4245.60 2642.22}
set utilization_target 0.68

# PARTITIONS
# Four partitions in a row from west to east with 20.16 um channels, above a port
# buffer strip of 22.68 um rows and under a top band of 193 um.
set block_y 26.46
set block_sites {35.04 1085.28 2135.52 3185.76}
set block_halo 1.0

# ROUTING
# TopMetal2 carries power only.
set signal_layers Metal2-TopMetal1
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3

# PINS
# West edge: the AXI port, clocks and resets in the top band, scan ports beside
# partition 0. North edge: the four 128-bit lines of seg_data from west to east, with
# the segment's control between lines 1 and 2.
set band_from 2457.00
set scan_from 60.0
set scan_to 2430.74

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
# Hold into the SRAM pins needs more margin than the logic, at the fast corner.
set hold_margin 0.1
