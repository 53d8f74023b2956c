name,figure,value
copy_engine,bench_loopback_lnk_cycles_per_chunk,16.5
copy_engine,bench_rx_lnk_cycles_per_chunk,16.5
copy_engine,bench_tx_lnk_cycles_per_chunk,16.5
copy_engine,bench_tx_reorder_lnk_cycles_per_chunk,16.5
copy_engine,bench_tx_three_links_lnk_cycles_per_chunk,22
copy_engine,cell_area_um2,12767.8
copy_engine,core_area_um2,28113.2
copy_engine,die_area_um2,28842.2
copy_engine,excepted_endpoints,58107
copy_engine,exceptions,26
copy_engine,hold_slack_ns,0.002072
copy_engine,max_delays_ns,11.888
copy_engine,period_ns,0.888
copy_engine,power_mw,110.283
copy_engine,setup_slack_ns,0.032065
copy_engine,synth_cells,67711
copy_engine,timed_endpoints,92671
copy_engine,wire_length_um,469074
copy_engine_le,bench_rx_lnk_cycles_per_chunk,16.87
copy_engine_le,bench_tx_lnk_cycles_per_chunk,16.79
copy_engine_le,bench_tx_three_links_lnk_cycles_per_chunk,22
copy_engine_le,cell_area_um2,12090
copy_engine_le,core_area_um2,28113.2
copy_engine_le,die_area_um2,28842.2
copy_engine_le,excepted_endpoints,55822
copy_engine_le,exceptions,26
copy_engine_le,hold_slack_ns,0.002384
copy_engine_le,max_delays_ns,11.888
copy_engine_le,period_ns,0.888
copy_engine_le,power_mw,106.447
copy_engine_le,setup_slack_ns,0.032811
copy_engine_le,synth_cells,65580
copy_engine_le,timed_endpoints,87154
copy_engine_le,wire_length_um,446958
