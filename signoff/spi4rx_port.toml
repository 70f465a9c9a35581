include = "signoff/spi4rx_port.limits.toml"
design = "designs/spi4rx_port.json"

[files]
synth = "build/spi4rx_port/synth.v"
def = "build/spi4rx_port/final.def"
gds = "build/spi4rx_port/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/spi4rx_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spi4rx_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
