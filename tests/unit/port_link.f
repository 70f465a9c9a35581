rtl/spi4rx_pkg.sv
rtl/sync_bit.sv
rtl/sync_bus.sv
rtl/port_link.sv
tests/unit/port_link_tb.sv
