rtl/spi4rx_pkg.sv
rtl/status_gen.sv
tests/unit/status_gen_tb.sv
