name,figure,value
oyonnax,bench_power_from_ns,17248.2
oyonnax,bench_power_to_ns,36453.6
oyonnax,bench_sustained_mbaud,99.97
oyonnax,cell_area_um2,735583
oyonnax,core_area_um2,2.03879e+06
oyonnax,die_area_um2,4.60768e+06
oyonnax,excepted_endpoints,18080
oyonnax,exceptions,33
oyonnax,hold_slack_ns,0.063276
oyonnax,max_delays_ns,7
oyonnax,multicycles,3
oyonnax,period_ns,7.272
oyonnax,power_mw,71.7228
oyonnax,setup_slack_ns,0.398569
oyonnax,synth_cells,42668
oyonnax,timed_endpoints,50866
oyonnax,wire_length_um,2.84845e+06
