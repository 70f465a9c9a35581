name,figure,value
spi4rx,bench_cycles,4809
spi4rx,bench_rx_words_per_cycle,4
spi4rx,bench_seg_per_cycle,1
spi4rx,cell_area_um2,902971
spi4rx,core_area_um2,1.20868e+07
spi4rx,die_area_um2,1.21463e+07
spi4rx,excepted_endpoints,1348
spi4rx,exceptions,10
spi4rx,hold_slack_ns,0.074251
spi4rx,max_delays_ns,59.29
spi4rx,period_ns,6.43
spi4rx,power_mw,451.061
spi4rx,setup_slack_ns,0.13693
spi4rx,synth_cells,22684
spi4rx,timed_endpoints,42846
spi4rx,wire_length_um,4.54965e+06
spi4rx_port,bench_cycles,4809
spi4rx_port,bench_rx_words_per_cycle,4
spi4rx_port,bench_seg_per_cycle,1
spi4rx_port,cell_area_um2,1.39662e+06
spi4rx_port,core_area_um2,2.46875e+06
spi4rx_port,die_area_um2,2.49976e+06
spi4rx_port,excepted_endpoints,12590
spi4rx_port,exceptions,12
spi4rx_port,hold_slack_ns,0.109599
spi4rx_port,max_delays_ns,46.43
spi4rx_port,period_ns,6.43
spi4rx_port,power_mw,101.126
spi4rx_port,setup_slack_ns,0.055986
spi4rx_port,synth_cells,72622
spi4rx_port,timed_endpoints,41990
spi4rx_port,wire_length_um,5.43973e+06
