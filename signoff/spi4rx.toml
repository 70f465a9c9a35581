include = ["signoff/spi4rx.limits.toml", "signoff/spi4rx.common.toml"]
design = "designs/spi4rx.json"

[files]
synth = "build/spi4rx/synth.v"
def = "build/spi4rx/eco.def"
gds = "build/spi4rx/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "spi4rx_port"
lef = "build/spi4rx_port/views/spi4rx_port.lef"
gds = "build/spi4rx_port/final.gds"
lib = { slow = "build/spi4rx_port/views/spi4rx_port_slow.lib", typical = "build/spi4rx_port/views/spi4rx_port_typ.lib", fast = "build/spi4rx_port/views/spi4rx_port_fast.lib" }

# DECKS
# The partition's own run checks its GDS with the extra rules. On the whole top they
# run for well over an hour, so the top's run uses the kit's main rules, and the
# extra rules run on the final top GDS in spi4rx_drc.toml.
[decks]
extra_rules = false
