include = ["signoff/spi4rx_port.limits.toml", "signoff/spi4rx_port.common.toml"]
design = "designs/spi4rx_port.json"

[files]
synth = "build/spi4rx_port/synth.v"
def = "build/spi4rx_port/eco.def"
gds = "build/spi4rx_port/final.gds"
