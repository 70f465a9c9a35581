include = ["signoff/spi4rx_eco2.limits.toml", "signoff/spi4rx.common.toml"]
design = "designs/spi4rx_eco2.json"
patience = 24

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

# DECKS
# The kit's extra rules on the whole top of release 1.1, run alone (--only drc) on the
# final GDS.
[decks]
extra_rules = true
