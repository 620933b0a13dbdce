name,figure,value
oyonnax,bench_power_from_ns,17248.2
oyonnax,bench_power_to_ns,36453.6
oyonnax,bench_sustained_mbaud,99.97
oyonnax,cell_area_um2,646407
oyonnax,core_area_um2,1.88707e+06
oyonnax,die_area_um2,4.3923e+06
oyonnax,excepted_endpoints,34831
oyonnax,exceptions,40
oyonnax,hold_slack_ns,0.107742
oyonnax,max_delays_ns,7
oyonnax,multicycles,19
oyonnax,period_ns,7.272
oyonnax,power_mw,66.054
oyonnax,setup_slack_ns,0.260695
oyonnax,synth_cells,35343
oyonnax,timed_endpoints,75595
oyonnax,wire_length_um,2.29901e+06
oyonnax_eco,bench_power_from_ns,17248.2
oyonnax_eco,bench_power_to_ns,36453.6
oyonnax_eco,bench_sustained_mbaud,99.97
oyonnax_eco,cell_area_um2,735583
oyonnax_eco,core_area_um2,2.03879e+06
oyonnax_eco,die_area_um2,4.60768e+06
oyonnax_eco,excepted_endpoints,18080
oyonnax_eco,exceptions,33
oyonnax_eco,hold_slack_ns,0.063638
oyonnax_eco,max_delays_ns,7
oyonnax_eco,multicycles,3
oyonnax_eco,period_ns,7.272
oyonnax_eco,power_mw,71.7264
oyonnax_eco,setup_slack_ns,0.398581
oyonnax_eco,synth_cells,42668
oyonnax_eco,timed_endpoints,50866
oyonnax_eco,wire_length_um,2.84935e+06
