include = ["signoff/spi4rx_compact.limits.toml", "signoff/spi4rx.common.toml"]
design = "designs/spi4rx_compact.json"

# The top on the compact outline, on the compact partitions.
[files]
synth = "build/compact/spi4rx/synth.v"
def = "build/compact/spi4rx/eco.def"
gds = "build/compact/spi4rx/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "spi4rx_port"
lef = "build/compact/spi4rx_port/views/spi4rx_port.lef"
gds = "build/compact/spi4rx_port/final.gds"
lib = { slow = "build/compact/spi4rx_port/views/spi4rx_port_slow.lib", typical = "build/compact/spi4rx_port/views/spi4rx_port_typ.lib", fast = "build/compact/spi4rx_port/views/spi4rx_port_fast.lib" }
report = "build/signoff/spi4rx_port_compact/report.json"

# DECKS
# The top's run uses the kit's main rules. The extra rules run on the whole top in
# spi4rx_compact_drc.toml, for their time.
[decks]
extra_rules = false
