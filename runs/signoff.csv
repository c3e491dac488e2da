name,figure,value
isoe,bench_rx_beats_per_cycle,1
isoe,bench_rx_header_cycles,8
isoe,bench_tx_beats_per_cycle,1
isoe,bench_tx_header_cycles,9.71
isoe,cell_area_um2,25528.7
isoe,core_area_um2,46928.5
isoe,core_aspect,1.60354
isoe,die_area_um2,48871.2
isoe,excepted_endpoints,258
isoe,exceptions,13
isoe,hold_slack_ns,0.002015
isoe,max_delays_ns,0.943
isoe,period_ns,0.943
isoe,power_mw,161.607
isoe,setup_slack_ns,0.063652
isoe,synth_cells,142536
isoe,timed_endpoints,159723
isoe,wire_length_um,1.27927e+06
