set signal_layers Metal2-TopMetal1
set rx_chains 5
set sys_chains 1
