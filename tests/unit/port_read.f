rtl/spi4rx_pkg.sv
rtl/port_read.sv
tests/unit/port_read_tb.sv
