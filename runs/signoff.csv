name,figure,value
copy_engine,bench_rx_lnk_cycles_per_chunk,16.87
copy_engine,bench_tx_lnk_cycles_per_chunk,16.79
copy_engine,cell_area_um2,12084.9
copy_engine,core_area_um2,28113.2
copy_engine,die_area_um2,28842.2
copy_engine,excepted_endpoints,55807
copy_engine,exceptions,26
copy_engine,hold_slack_ns,0.00239
copy_engine,max_delays_ns,11.888
copy_engine,period_ns,0.888
copy_engine,power_mw,106.434
copy_engine,setup_slack_ns,0.032963
copy_engine,synth_cells,66350
copy_engine,timed_endpoints,87129
copy_engine,wire_length_um,445684
