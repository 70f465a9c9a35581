rtl/spi4rx_pkg.sv
rtl/word_decode.sv
rtl/burst_pack.sv
rtl/sram_pair_store.sv
rtl/tag_store.sv
rtl/port_buffer.sv
tests/unit/clock_gate_model.sv
tests/unit/rx_back_tb.sv
