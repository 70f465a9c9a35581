related_clocks = [["sys_clk", "axi_clk"]]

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

[[crossing]]
scheme = "other"
from = ["rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
to = ["u_port*.rx_rst_n"]
modes = ["func"]
reason = "each partition takes its receive reset pin raw into its own reset synchronizer, which its own run checks"

# UNUSED PORTS
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR and never EXOKAY, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and at the top the partitions take their scan inputs from the scan ports, which the RTL leaves unread"

# SCAN PORTS IN FUNCTIONAL MODE
# Every input needs a delay in func too, where scan_en holds the chains off.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.286]
output_ns = [0.0, 1.286]
driver = "sg13g2_buf_4"
load_ff = 20.0
