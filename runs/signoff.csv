name,figure,value
oyonnax,cell_area_um2,732288
oyonnax,core_area_um2,2.03879e+06
oyonnax,die_area_um2,4.60768e+06
oyonnax,synth_cells,43067
