[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/spi4rx_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spi4rx_port.shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["sys_rst_n"]
to = ["u_sys_reset.stage1_q"]
modes = ["func"]
reason = "reset pin into the system domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.stage1_q"]
modes = ["func"]
reason = "reset pin into the receive domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lanes.g_lane[*].u_track.lock", "u_lanes.u_align.aligned", "u_link.rx_event_req", "u_link.rx_phase_ack",
        "u_link.rx_point_gray", "u_link.rx_ready_req", "u_link.rx_toggle", "u_link.sys_event_ack",
        "u_link.sys_phase_toggle", "u_link.sys_ready_ack"]
reason = "lock and alignment levels and the link's request and acknowledge toggles, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.rx_commit_gray", "u_link.sys_rd_gray"]
gated_by = ["u_link.sys_state", "u_link.rx_ready_req", "u_link.rx_slip_held", "u_link.u_ack_sync.stage2_q"]
reason = "Gray-coded line pointers through two flops, which the link clears while its side is offline"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.u_tags.g_entry[*].high_q", "u_buffer.u_tags.g_entry[*].low_q"]
to = ["u_read.tag_q"]
reason = "a line's tag is written before its commit pointer moves, and the reader takes tags only of lines below the synchronized commit pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.region_base", "u_regs.region_size_m1", "u_regs.region_channel", "u_regs.region_enable",
        "u_regs.starve_thr", "u_regs.hungry_thr"]
reason = "carve and thresholds read in place by the receive side, which the register bank holds still while the receive side is online and writes only once A has been low for 20 system cycles"

[[crossing]]
scheme = "qualified"
from = ["u_link.sys_sent_force_phase", "u_link.sys_sent_force_en"]
reason = "forced phases that the system side holds still while the receive side loads them on a synchronized phase request"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no register of the partition has bits 30 to 24, which read 0 and ignore writes"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# PORT BUDGETS
# Derived from the top's budgets: the south pins get the top's 2.25 ns plus 0.25 ns
# for the top's wire across the strip; the register bus gets 60 % of the period
# outside, the read port 40 % (25 % for the requests, which leave the scheduler's own
# registers), because the scheduler sits right above the partition.
[[timing.port]]
name = ["rx_sample*", "rx_stat*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "pin"

[[timing.port]]
name = ["reg_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 3.858]
output_ns = [0.0, 3.858]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["rd_req", "rd_region*"]
modes = ["func"]
input_ns = [0.0, 1.6075]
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
