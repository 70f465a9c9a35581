{
 "top": "spi4rx_port",
 "files": [
  "build/align/src/rtl/spi4rx_pkg.sv",
  "build/align/src/rtl/clock_gate.sv",
  "build/align/src/rtl/sync_bit.sv",
  "build/align/src/rtl/sync_bus.sv",
  "build/align/src/rtl/reset_sync.sv",
  "build/align/src/rtl/lane_capture.sv",
  "build/align/src/rtl/vote_total.sv",
  "build/align/src/rtl/vote_decide.sv",
  "build/align/src/rtl/edge_vote.sv",
  "build/align/src/rtl/phase_track.sv",
  "build/align/src/rtl/lane_deskew.sv",
  "build/align/src/rtl/lane_align.sv",
  "build/align/src/rtl/lane_front.sv",
  "build/align/src/rtl/word_decode.sv",
  "build/align/src/rtl/burst_pack.sv",
  "build/align/src/rtl/status_gen.sv",
  "build/align/src/rtl/sram_pair_store.sv",
  "build/align/src/rtl/tag_store.sv",
  "build/align/src/rtl/port_buffer.sv",
  "build/align/src/rtl/port_link.sv",
  "build/align/src/rtl/port_regs.sv",
  "build/align/src/rtl/port_read.sv",
  "build/align/src/rtl/spi4rx_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "rx_clk",
   "period_ns": 6.43,
   "target_ns": 6.43
  },
  {
   "port": "sys_clk",
   "period_ns": 6.43,
   "target_ns": 6.43
  }
 ],
 "reset": {
  "port": "sys_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "spi4rx_tb",
  "files": [
   "build/align/src/rtl/axi_front.sv",
   "build/align/src/rtl/read_sched.sv",
   "build/align/src/rtl/seg_merge.sv",
   "build/align/src/rtl/spi4rx.sv",
   "build/align/src/tb/spi4rx_tb_pkg.sv",
   "build/align/src/tb/spi4rx_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=resets+slip_reset_sweep",
   "+test=reset_min",
   "+test=errors",
   "+test=latency+wander",
   "+test=config",
   "+test=rxclk_stop",
   "+test=offline+open_offline",
   "+test=status",
   "+test=voting",
   "+test=deskew+align_fresh",
   "+test=phases+marker_wrap+train_repeat"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/spi4rx_model/__init__.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/spi4rx_port/compact.tcl",
  "sdc": [
   "constraints/spi4rx_port.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_rx_words_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}