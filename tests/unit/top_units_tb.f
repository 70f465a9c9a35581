rtl/spi4rx_pkg.sv
rtl/reset_sync.sv
rtl/sync_bit.sv
rtl/axi_front.sv
rtl/read_sched.sv
rtl/seg_merge.sv
rtl/spi4rx.sv
tests/unit/clock_gate_model.sv
tests/unit/port_standin.sv
tests/unit/top_units_tb.sv
