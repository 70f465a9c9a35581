include = ["signoff/spi4rx_port_compact.limits.toml", "signoff/spi4rx_port.common.toml"]
design = "designs/spi4rx_port_compact.json"

# The RTL of the release tree laid out on the compact outline.
[files]
synth = "build/compact/spi4rx_port/synth.v"
def = "build/compact/spi4rx_port/eco.def"
gds = "build/compact/spi4rx_port/final.gds"
