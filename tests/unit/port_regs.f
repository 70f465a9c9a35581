rtl/spi4rx_pkg.sv
rtl/port_regs.sv
tests/unit/port_regs_tb.sv
