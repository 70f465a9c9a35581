# COMPACT OUTLINE
# The placer counts 1.069 mm2 of cells at the start, so 67.5 % needs 1.584 mm2 of
# rows beside the SRAMs. The height and the SRAM stack stay, and the width shrinks
# to 2,524 sites. The side strips keep 254 um each for the read bus and reg_.
set die_width 1221.12
set core_box {4.80 3.78 1216.32 1629.18}
set utilization_target 0.675
set macro_x 259.20

# PLACEMENT
set placement_density 0.74
