include = ["signoff/spi4rx_eco2.limits.toml", "signoff/spi4rx.common.toml"]
design = "designs/spi4rx_eco2.json"

# The top of the frozen layout with the partitions of the marker-set ECO. The
# partition keeps its outline and pins, so the top's routed layout stands as it is and
# only its GDS takes the new partition.
[files]
synth = "build/spi4rx/synth.v"
def = "build/spi4rx/eco.def"
gds = "build/spi4rx_eco2/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "spi4rx_port"
lef = "build/spi4rx_port_eco2/views/spi4rx_port.lef"
gds = "build/spi4rx_port_eco2/final.gds"
lib = { slow = "build/spi4rx_port_eco2/views/spi4rx_port_slow.lib", typical = "build/spi4rx_port_eco2/views/spi4rx_port_typ.lib", fast = "build/spi4rx_port_eco2/views/spi4rx_port_fast.lib" }
report = "build/signoff/spi4rx_port_eco2/report.json"

# DECKS
# As in the frozen top's run: the kit's main rules on the whole top.
[decks]
extra_rules = false
