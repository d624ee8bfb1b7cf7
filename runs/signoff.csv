name,figure,value
d2d_link,bench_mbist_cycles,5130
d2d_link,bench_nak_replay_cycles,8
d2d_link,bench_rx_gbytes_per_s,576
d2d_link,bench_rx_release_cycles,5
d2d_link,bench_tx_gbytes_per_s,576
d2d_link,cell_area_um2,5359.36
d2d_link,core_area_um2,22938.9
d2d_link,die_area_um2,23604.2
d2d_link,excepted_endpoints,0
d2d_link,exceptions,12
d2d_link,hold_slack_ns,0.008469
d2d_link,period_ns,0.888888
d2d_link,power_mw,61.0275
d2d_link,setup_slack_ns,0.040848
d2d_link,synth_cells,27075
d2d_link,timed_endpoints,60984
d2d_link,wire_length_um,391030
d2d_top,bench_mbist_cycles,5130
d2d_top,bench_nak_replay_cycles,8
d2d_top,bench_rx_gbytes_per_s,576
d2d_top,bench_rx_release_cycles,5
d2d_top,bench_tx_gbytes_per_s,576
d2d_top,cell_area_um2,5858.38
d2d_top,core_area_um2,225976
d2d_top,die_area_um2,225976
d2d_top,excepted_endpoints,0
d2d_top,exceptions,12
d2d_top,hold_slack_ns,0.014203
d2d_top,period_ns,0.888888
d2d_top,power_mw,525.069
d2d_top,setup_slack_ns,0.006641
d2d_top,synth_cells,20435
d2d_top,timed_endpoints,125085
d2d_top,wire_length_um,919335
