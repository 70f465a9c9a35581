include = ["signoff/spi4rx_port_eco2.limits.toml", "signoff/spi4rx_port.common.toml"]
design = "designs/spi4rx_port_eco2.json"

# The released ECO netlist with the marker-set delta, proven against the RTL with both
# patches.
[files]
synth = "build/spi4rx_port_eco2/synth.v"
def = "build/spi4rx_port_eco2/eco.def"
gds = "build/spi4rx_port_eco2/final.gds"

# The ECO starts from the released routed partition, the starved-window ECO's. Its
# logic, netlist and clock tree change by design, and the fillers in the ECO boxes are
# replaced, so placement is judged by scripts/eco_compare.py instead.
[frozen]
start = "build/spi4rx_port_eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS
# At most 2 % of the 75,924 standard cells of the start database, fillers and SRAMs
# aside, may move.
[[goal]]
figure = "cells_moved"
max = 1518
