include = ["signoff/spi4rx_port_eco.limits.toml", "signoff/spi4rx_port.common.toml"]
design = "designs/spi4rx_port_eco.json"

# The frozen synthesized netlist with the starved-window delta, which synthesis builds
# from the patched RTL.
[files]
synth = "build/spi4rx_port_eco/synth.v"
def = "build/spi4rx_port_eco/eco.def"
gds = "build/spi4rx_port_eco/final.gds"

# The ECO starts from the frozen routed partition. Its logic, netlist and clock tree
# change by design, and the fillers in the ECO boxes are replaced, so placement is
# judged by scripts/eco_compare.py instead.
[frozen]
start = "build/spi4rx_port/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS
# At most 2 % of the 75,367 standard cells of the start database, fillers and SRAMs
# aside, may move.
[[goal]]
figure = "cells_moved"
max = 1507
