name,figure,value
oyonnax,bench_sustained_mbaud,99.97
oyonnax,cell_area_um2,732288
oyonnax,core_area_um2,2.03879e+06
oyonnax,die_area_um2,4.60768e+06
oyonnax,hold_slack_ns,0.101084
oyonnax,period_ns,7.272
oyonnax,power_mw,45.6662
oyonnax,setup_slack_ns,0.203377
oyonnax,synth_cells,43067
oyonnax,wire_length_um,2.84543e+06
