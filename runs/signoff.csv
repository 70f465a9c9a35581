name,figure,value
spi4rx,bench_cycles,4809
spi4rx,bench_rx_words_per_cycle,4
spi4rx,bench_seg_per_cycle,1
spi4rx,cell_area_um2,901833
spi4rx,core_area_um2,1.09832e+07
spi4rx,die_area_um2,1.10435e+07
spi4rx,excepted_endpoints,1348
spi4rx,exceptions,11
spi4rx,hold_slack_ns,0.074173
spi4rx,max_delays_ns,59.29
spi4rx,period_ns,6.43
spi4rx,power_mw,406.162
spi4rx,setup_slack_ns,0.096085
spi4rx,synth_cells,22684
spi4rx,timed_endpoints,42822
spi4rx,wire_length_um,4.82936e+06
spi4rx_compact,bench_cycles,4809
spi4rx_compact,bench_rx_words_per_cycle,4
spi4rx_compact,bench_seg_per_cycle,1
spi4rx_compact,cell_area_um2,901508
spi4rx_compact,core_area_um2,9.70112e+06
spi4rx_compact,die_area_um2,9.799e+06
spi4rx_compact,excepted_endpoints,1438
spi4rx_compact,exceptions,11
spi4rx_compact,hold_slack_ns,0.085517
spi4rx_compact,max_delays_ns,59.29
spi4rx_compact,period_ns,6.43
spi4rx_compact,power_mw,421.926
spi4rx_compact,setup_slack_ns,0.095798
spi4rx_compact,synth_cells,22718
spi4rx_compact,timed_endpoints,42851
spi4rx_compact,wire_length_um,5.63181e+06
spi4rx_eco,bench_cycles,4809
spi4rx_eco,bench_rx_words_per_cycle,4
spi4rx_eco,bench_seg_per_cycle,1
spi4rx_eco,cell_area_um2,901833
spi4rx_eco,core_area_um2,1.09832e+07
spi4rx_eco,die_area_um2,1.10435e+07
spi4rx_eco,excepted_endpoints,1348
spi4rx_eco,exceptions,11
spi4rx_eco,hold_slack_ns,0.074173
spi4rx_eco,max_delays_ns,59.29
spi4rx_eco,period_ns,6.43
spi4rx_eco,power_mw,406.916
spi4rx_eco,setup_slack_ns,0.096085
spi4rx_eco,synth_cells,22684
spi4rx_eco,timed_endpoints,42822
spi4rx_eco,wire_length_um,4.82936e+06
spi4rx_eco2,bench_cycles,4809
spi4rx_eco2,bench_rx_words_per_cycle,4
spi4rx_eco2,bench_seg_per_cycle,1
spi4rx_eco2,cell_area_um2,901833
spi4rx_eco2,core_area_um2,1.09832e+07
spi4rx_eco2,die_area_um2,1.10435e+07
spi4rx_eco2,excepted_endpoints,1348
spi4rx_eco2,exceptions,11
spi4rx_eco2,hold_slack_ns,0.074173
spi4rx_eco2,max_delays_ns,59.29
spi4rx_eco2,period_ns,6.43
spi4rx_eco2,power_mw,406.994
spi4rx_eco2,setup_slack_ns,0.095833
spi4rx_eco2,synth_cells,22684
spi4rx_eco2,timed_endpoints,42822
spi4rx_eco2,wire_length_um,4.82936e+06
spi4rx_port,bench_cycles,4809
spi4rx_port,bench_rx_words_per_cycle,4
spi4rx_port,bench_seg_per_cycle,1
spi4rx_port,cell_area_um2,1.1661e+06
spi4rx_port,core_area_um2,2.10964e+06
spi4rx_port,die_area_um2,2.13513e+06
spi4rx_port,excepted_endpoints,12878
spi4rx_port,exceptions,14
spi4rx_port,hold_slack_ns,0.082904
spi4rx_port,max_delays_ns,139.29
spi4rx_port,period_ns,6.43
spi4rx_port,power_mw,89.9433
spi4rx_port,setup_slack_ns,0.198627
spi4rx_port,synth_cells,58515
spi4rx_port,timed_endpoints,35471
spi4rx_port,wire_length_um,4.21951e+06
spi4rx_port_compact,bench_cycles,4809
spi4rx_port_compact,bench_rx_words_per_cycle,4
spi4rx_port_compact,bench_seg_per_cycle,1
spi4rx_port_compact,cell_area_um2,1.24593e+06
spi4rx_port_compact,core_area_um2,1.9692e+06
spi4rx_port_compact,die_area_um2,1.99404e+06
spi4rx_port_compact,excepted_endpoints,13612
spi4rx_port_compact,exceptions,16
spi4rx_port_compact,hold_slack_ns,0.079802
spi4rx_port_compact,max_delays_ns,139.29
spi4rx_port_compact,multicycles,3
spi4rx_port_compact,period_ns,6.43
spi4rx_port_compact,power_mw,91.9711
spi4rx_port_compact,setup_slack_ns,0.088597
spi4rx_port_compact,synth_cells,65610
spi4rx_port_compact,timed_endpoints,36176
spi4rx_port_compact,wire_length_um,4.43081e+06
spi4rx_port_eco,bench_cycles,4809
spi4rx_port_eco,bench_rx_words_per_cycle,4
spi4rx_port_eco,bench_seg_per_cycle,1
spi4rx_port_eco,cell_area_um2,1.17246e+06
spi4rx_port_eco,core_area_um2,2.10964e+06
spi4rx_port_eco,die_area_um2,2.13513e+06
spi4rx_port_eco,excepted_endpoints,12878
spi4rx_port_eco,exceptions,14
spi4rx_port_eco,hold_slack_ns,0.082904
spi4rx_port_eco,max_delays_ns,139.29
spi4rx_port_eco,period_ns,6.43
spi4rx_port_eco,power_mw,90.1318
spi4rx_port_eco,setup_slack_ns,0.19857
spi4rx_port_eco,synth_cells,59023
spi4rx_port_eco,timed_endpoints,35487
spi4rx_port_eco,wire_length_um,4.30759e+06
spi4rx_port_eco2,bench_cycles,4809
spi4rx_port_eco2,bench_rx_words_per_cycle,4
spi4rx_port_eco2,bench_seg_per_cycle,1
spi4rx_port_eco2,cell_area_um2,1.17298e+06
spi4rx_port_eco2,core_area_um2,2.10964e+06
spi4rx_port_eco2,die_area_um2,2.13513e+06
spi4rx_port_eco2,excepted_endpoints,12882
spi4rx_port_eco2,exceptions,14
spi4rx_port_eco2,hold_slack_ns,0.082921
spi4rx_port_eco2,max_delays_ns,139.29
spi4rx_port_eco2,period_ns,6.43
spi4rx_port_eco2,power_mw,90.1514
spi4rx_port_eco2,setup_slack_ns,0.183399
spi4rx_port_eco2,synth_cells,59074
spi4rx_port_eco2,timed_endpoints,35492
spi4rx_port_eco2,wire_length_um,4.31755e+06
