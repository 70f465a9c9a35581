include = "signoff/spi4rx.limits.toml"
design = "designs/spi4rx.json"
related_clocks = [["sys_clk", "axi_clk"]]

[files]
synth = "build/spi4rx/synth.v"
def = "build/spi4rx/route.def"
gds = "build/spi4rx/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "spi4rx_port"
lef = "build/spi4rx_port/views/spi4rx_port.lef"
gds = "build/spi4rx_port/final.gds"
lib = { slow = "build/spi4rx_port/views/spi4rx_port_slow.lib", typical = "build/spi4rx_port/views/spi4rx_port_typ.lib", fast = "build/spi4rx_port/views/spi4rx_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/spi4rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spi4rx.shift.sdc"]

# CROSSINGS
# The receive clocks and their resets only pass through the top to the partitions,
# whose own runs judge the crossings inside them.
[[crossing]]
scheme = "reset"
from = ["sys_rst_n"]
to = ["u_sys_reset.stage1_q"]
modes = ["func"]
reason = "reset pin into the system domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.stage1_q"]
modes = ["func"]
reason = "reset pin into the AXI domain's reset synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# SCAN PORTS IN FUNCTIONAL MODE
# Every input needs a delay in func too, where scan_en holds the chains off.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.286]
output_ns = [0.0, 1.286]
driver = "sg13g2_buf_4"
load_ff = 20.0
