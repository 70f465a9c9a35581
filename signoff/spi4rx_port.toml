include = "signoff/spi4rx_port.limits.toml"
design = "designs/spi4rx_port.json"

[files]
synth = "build/spi4rx_port/synth.v"
def = "build/spi4rx_port/route.def"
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

# PORT BUDGETS
# Derived from the top's budgets: the south pins get the top's 2.25 ns plus 0.25 ns
# for the top's port buffer and strip; the register bus gets 60 % of the period
# outside, the read port 40 %, because the scheduler sits right above the partition.
[[timing.port]]
name = ["rx_sample*", "rx_stat*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["reg_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 3.858]
output_ns = [0.0, 3.858]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["rd_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 2.572]
output_ns = [0.0, 2.572]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0
