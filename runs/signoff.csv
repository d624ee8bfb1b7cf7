name,figure,value
d2d_link,bench_mbist_cycles,5130
d2d_link,bench_nak_replay_cycles,8
d2d_link,bench_rx_gbytes_per_s,576
d2d_link,bench_rx_release_cycles,5
d2d_link,bench_tx_gbytes_per_s,576
d2d_link,cell_area_um2,5415.92
d2d_link,core_area_um2,22938.9
d2d_link,die_area_um2,23604.2
d2d_link,excepted_endpoints,0
d2d_link,exceptions,12
d2d_link,hold_slack_ns,0.008989
d2d_link,period_ns,0.888888
d2d_link,power_mw,61.2669
d2d_link,setup_slack_ns,0.004051
d2d_link,synth_cells,27120
d2d_link,timed_endpoints,60783
d2d_link,wire_length_um,388571
d2d_top,bench_mbist_cycles,5130
d2d_top,bench_nak_replay_cycles,8
d2d_top,bench_rx_gbytes_per_s,576
d2d_top,bench_rx_release_cycles,5
d2d_top,bench_tx_gbytes_per_s,576
d2d_top,cell_area_um2,5827.35
d2d_top,core_area_um2,225976
d2d_top,die_area_um2,225976
d2d_top,excepted_endpoints,0
d2d_top,exceptions,12
d2d_top,hold_slack_ns,0.000719
d2d_top,period_ns,0.888888
d2d_top,power_mw,541.267
d2d_top,setup_slack_ns,0.006442
d2d_top,synth_cells,20440
d2d_top,timed_endpoints,127819
d2d_top,wire_length_um,923818
