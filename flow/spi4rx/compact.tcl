# COMPACT OUTLINE
# Four partitions of 1,221.12 um with three channels of 20.16 um and two margins of
# 15.36 um set the width. The band takes 309.96 um above the partitions: the read
# buses' crossings, about 1,000 nets at each cut of the placed band, did not route
# in 279.72 um and routed with a first detailed pass of 73,672 violations and 0.58 ns
# lost in 294.84 um (runs/top_route.rst). The core ends at the partitions' outer
# edges, since rows in the margins leave the grid a channel that it cannot join
# (PDN-0179). It is 10,302 sites by 519 rows, and the die is 4,975.68 x 1,969.38 um
# (9.80 mm2, 2.53:1).
set die_width 4975.68
set die_height 1969.38
set core_box {15.36 3.78 4960.32 1965.60}
set block_sites {15.36 1256.64 2497.92 3739.20}

# PINS
# The north pins run in slice order over the whole edge, so that each merge slice
# sits under its 128 pins, above the partition of the same index.
set band_from 1663.20
set north_from 15.36
set north_to 4960.32

# PLACEMENT
# Merge slice fences for global placement: 10 um clear of each slice's outer pins,
# and clear of a column of 300 um at the centre for the merge control.
set slice_fence_density 0.72
set slice_control_width 300.0
set slice_fence_gap 10.0
set slice_tap_cell sg13g2_buf_4

# ROUTING
# The band's crossings need Metal5 and most of Metal3: with the 1.1 adjustments a
# band of 309.96 um lost 0.36 ns more at the detailed route.
set route_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.05 TopMetal1 0.15}
